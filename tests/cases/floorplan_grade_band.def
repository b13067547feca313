# expect: FAIL utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN citrine_ibc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 134460 ) ( 107568 134460 ) ( 107568 67230 ) ( 215136 67230 ) ( 215136 0 ) ;
ROW ROW_0 asap7sc7p5t 20088 50040 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 20088 50310 FS DO 240 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_bank_0_u_ram fakeram_256x64 + FIXED ( 1080 91344 ) FN ;
    - u_bank_1_u_ram fakeram_256x64 + FIXED ( 37064 91344 ) N ;
    - u_bank_2_u_ram fakeram_256x64 + FIXED ( 53784 91344 ) FN ;
    - u_bank_3_u_ram fakeram_256x64 + FIXED ( 89768 91344 ) N ;
    - u_bank_4_u_ram fakeram_256x64 + FIXED ( 108648 1080 ) S ;
    - u_bank_5_u_ram fakeram_256x64 + FIXED ( 144632 1080 ) FS ;
    - u_bank_6_u_ram fakeram_256x64 + FIXED ( 161352 1080 ) S ;
    - u_bank_7_u_ram fakeram_256x64 + FIXED ( 197336 1080 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 20088 50040 ) N ;
    - u_core_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 20304 50040 ) N ;
    - u_core_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 21708 50040 ) N ;
    - u_core_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 23112 50040 ) N ;
    - u_core_reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 24516 50040 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 26568 50040 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 26892 50040 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 27216 50040 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 27540 50040 ) N ;
    - buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 27864 50040 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 20088 50310 ) FS ;
    - u_core_reg_4 SDFHx1_ASAP7_75t_R + PLACED ( 20304 50310 ) FS ;
    - u_core_reg_5 SDFHx1_ASAP7_75t_R + PLACED ( 21708 50310 ) FS ;
    - u_core_reg_6 SDFHx1_ASAP7_75t_R + PLACED ( 23112 50310 ) FS ;
    - u_core_reg_7 SDFHx1_ASAP7_75t_R + PLACED ( 24516 50310 ) FS ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 26568 50310 ) FS ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 26892 50310 ) FS ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 27216 50310 ) FS ;
    - buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 27540 50310 ) FS ;
    - buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 27864 50310 ) FS ;
END COMPONENTS
PINS 19 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 32000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 33000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14000 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15000 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35000 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36000 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17000 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 37000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 42 ) N ;
    - ref_adv + NET ref_adv + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110000 67188 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40000 ) N ;
END PINS
NETS 20 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reg_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_reg_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core_reg_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_core_reg_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core_reg_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_core_reg_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core_reg_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_core_reg_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_core_reg_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_core_reg_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_core_reg_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_core_reg_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core_reg_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_core_reg_6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core_reg_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_core_reg_7 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( buffer_0 A ) + USE SIGNAL ;
    - scan_en_tree ( buffer_0 Y ) ( u_core_reg_0 SE ) ( u_core_reg_1 SE ) ( u_core_reg_2 SE ) ( u_core_reg_3 SE ) ( u_core_reg_4 SE ) ( u_core_reg_5 SE ) ( u_core_reg_6 SE ) ( u_core_reg_7 SE ) + USE SIGNAL ;
    - ref_adv ( PIN ref_adv ) ( buffer_1 A ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( buffer_2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
