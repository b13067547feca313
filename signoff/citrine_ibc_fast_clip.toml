# ============================================================================
# citrine_ibc_fast_clip.toml : sign-off configuration of the clip age ECO
# ============================================================================

# Release 1.6 is the routed database of release 1.5 of this grade, changed
# by flow/eco_clip_age.tcl, and the RTL and bench patched by eco/ in
# build/clip_src (specification section 15). The limits are those of the
# grade. Below them, every entry is that of the grade's configuration of
# release 1.5 but for the patched files, the layout folder, [frozen] and the
# ECO's own targets.
include = "signoff/citrine_ibc_fast.limits.toml"
design  = "build/fast/clip/design.json"

# Another layout can be judged with -D layout=FOLDER, which must hold the
# flow's 6_final.def and 6_final.gds, and another start with -D start=FOLDER.
[vars]
layout = "build/fast/flow/results/asap7/citrine_ibc/clip"
start  = "build/fast/flow/results/asap7/citrine_ibc/eco"
stage  = "6_final"
synth  = "build/fast/clip/synth/citrine_ibc.v"

[files]
synth = "$synth"
def   = "$layout/$stage.def"
gds   = "$layout/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints read the grade's clk period from CLK_PERIOD_PS, which
# flow/grade_fast.mk sets for the flow.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# ----------------------------------------------------------------------------
# Corners, on the restricted views built from the kit
# ----------------------------------------------------------------------------
[[corner]]
name = "SS"
lib  = ["build/views/asap7sc7p5t_*_LVT_SS_*", "build/views/asap7sc7p5t_*_RVT_SS_*", "build/views/asap7sc7p5t_*_SLVT_SS_*"]

[[corner]]
name = "TT"
lib  = ["build/views/asap7sc7p5t_*_LVT_TT_*", "build/views/asap7sc7p5t_*_RVT_TT_*", "build/views/asap7sc7p5t_*_SLVT_TT_*"]

[[corner]]
name = "FF"
lib  = ["build/views/asap7sc7p5t_*_LVT_FF_*", "build/views/asap7sc7p5t_*_RVT_FF_*", "build/views/asap7sc7p5t_*_SLVT_FF_*"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs a write into the old word, so the bench's own model is
# named here.
[[macro]]
name  = "fakeram_256x64"
model = ["build/clip_src/tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# From release 1.3 the block keeps at most 1.5% of static drop on each rail,
# half of the 3% that the requirements give the chip, so that the parent
# keeps the rest (specification section 9). The locked limit stays at 3%.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# The ECO's own targets (specification section 15.6): 11 cells of the change
# and at most 20 hold cells, no start cell removed, resized or moved, and the
# 25 nets of the change with one for each hold cell and room for the
# neighbours that the router rewires.
[[goal]]
figure = "cells_added"
max    = 31

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 55

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The start is the ECO'd routed database of release 1.5 that make rebuilds.
# Ports, pins, their order and the outline are those of release 1.4
# (integration notes, section 14), and no start cell moves. The clock tree
# keeps its cells, places and sinks but for the four flops added.
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_search.u_clip.age_seen[0]$_DFF_P_", "u_search.u_clip.age_seen[1]$_DFF_P_",
          "u_search.u_clip.held_age_seen[0]$_DFF_P_", "u_search.u_clip.held_age_seen[1]$_DFF_P_"]
reason = "age_seen and held_age_seen are the flops that the ECO adds; they join a leaf of clk beside the clip's snapshot registers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flops and stitched into chains after the floorplan, so the synthesized netlist has the ports but no chains"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Registers go by instance, with the suffix that synthesis gives them.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_regs.xfer_req*", "u_ring.u_copy.ack*", "u_ring.u_copy.cfg_valid*"]
reason = "transfer request and acknowledge toggles, and the copy-valid level, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_regs.xfer_cfg*", "u_ring.u_regs.xfer_load*", "u_ring.u_regs.xfer_clear*", "u_ring.u_copy.snapshot*"]
reason = "the committed bank and its flags are held from the request toggle to its acknowledge and loaded through a clock gate opened by the synchronized toggle; the status snapshot is held likewise and loaded once the acknowledge is synchronized"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift the synchronizer stages are scan flops, so the raw reset passes a scan multiplexer before the first stage"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "result beat bits 63 to 51 are reserved and always zero (interface specification, section 5)"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# rate_rank's slot costs and vectors (line 455) are clocked through a gate
# opened only by an insert or a sort, so their empty else is reached only in
# scan shift. It stays counted as a miss: an exclusion is matched by a line's
# text, and lines 438 and 481, ordinary branches, hold the same text.
[[coverage.exclude]]
module = "search_sequencer"
text   = ["if ({5'd0, word_room} < group_size) begin"]
reason = "with LANES = 4 a group of two always fits its 16-sample segment, so the cut is taken only at LANES = 6"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The review findings DR-17 to DR-21 and the protocol models' counterexamples,
# one patch each in tests/cases, also run by make bench-faults and make
# model-faults. A model fault needs rumur, and runs the model that it breaks.
# A bench fault is planted in rtl/ and carried into the patched copy by
# make clip-src.

# DR-17, validity without the width field
[[fault]]
name    = "bench_fault_no_picture_width"
patch   = "tests/cases/bench_fault_no_picture_width.patch"
build   = "make clip-src"
fails   = "bench:run/test=limits"

[[fault]]
name    = "refmem_protocol_no_picture_bounds"
patch   = "tests/cases/refmem_protocol_no_picture_bounds.patch"
command = "make model-check MODEL=refmem_protocol"
says    = "model: refmem_protocol FAILED: invariant \"a valid read returns the samples of its CTU\" failed"

# DR-18, new CTU inferred from a current region
[[fault]]
name    = "bench_fault_new_ctu_from_owner"
patch   = "tests/cases/bench_fault_new_ctu_from_owner.patch"
build   = "make clip-src"
fails   = "bench:run/test=core_reset"

[[fault]]
name    = "refmem_protocol_no_new_ctu_flag"
patch   = "tests/cases/refmem_protocol_no_new_ctu_flag.patch"
command = "make model-check MODEL=refmem_protocol"
says    = "model: refmem_protocol FAILED: invariant \"owners follow the encoder's CTUs\" failed"

# DR-19, refresh request only while in reset
[[fault]]
name    = "bench_fault_request_in_reset"
patch   = "tests/cases/bench_fault_request_in_reset.patch"
build   = "make clip-src"
fails   = "bench:run/test=core_reset"

# DR-20, waiting command not aged
[[fault]]
name    = "bench_fault_age_from_start"
patch   = "tests/cases/bench_fault_age_from_start.patch"
build   = "make clip-src"
fails   = "bench:run/test=newctu"

[[fault]]
name    = "refmem_protocol_age_from_start"
patch   = "tests/cases/refmem_protocol_age_from_start.patch"
command = "make model-check MODEL=refmem_protocol"
says    = "model: refmem_protocol FAILED: invariant \"a valid read returns the samples of its CTU\" failed"

# DR-21, queued row-7 write survives a strobe
[[fault]]
name    = "bench_fault_no_cancel"
patch   = "tests/cases/bench_fault_no_cancel.patch"
build   = "make clip-src"
fails   = "bench:run/test=strobes"

[[fault]]
name    = "refmem_protocol_no_cancel"
patch   = "tests/cases/refmem_protocol_no_cancel.patch"
command = "make model-check MODEL=refmem_protocol"
says    = "model: refmem_protocol FAILED: invariant \"a coded block holds the current CTU's samples\" failed"

[[fault]]
name    = "refmem_pipeline_no_cancel"
patch   = "tests/cases/refmem_pipeline_no_cancel.patch"
command = "make model-check MODEL=refmem_pipeline"
says    = "model: refmem_pipeline FAILED: coded bit set by a write of an older CTU"

# Interface rule, a command pending across the new-CTU strobe
[[fault]]
name    = "refmem_protocol_command_across_ctu"
patch   = "tests/cases/refmem_protocol_command_across_ctu.patch"
command = "make model-check MODEL=refmem_protocol"
says    = "model: refmem_protocol FAILED: invariant \"a valid read returns the samples of its CTU\" failed"
