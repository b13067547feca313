==============================================
faults: known faults planted by the sign-off
==============================================

1. Run
======

The bench's known RTL faults and the counterexamples of the two protocol
models are kept as patches in ``tests/cases``, one for each fault, and are
listed as ``[[fault]]`` entries of ``signoff/citrine_ibc.toml``. The sign-off
command plants each patch in a copy of the project. An RTL fault must fail
the bench run that the entry names, and a model fault must make
``make model-check`` print the error of the model that it breaks. The same
patches are planted by ``make bench-faults`` and ``make model-faults``.

Review finding DR-19 had no fault before this run. Its patch feeds the ring
node the core reset instead of ``cfg_valid``, so that the refresh request is
seen only while the core is in reset. test=core_reset then fails with
cmd_ready low after a 3-cycle reset, which is the failing case of the
finding.

The fault check ran at commit 62508fb with four cores::

    signoff run signoff/citrine_ibc.toml --only faults -j 4 -v --out FOLDER

2. Results
==========

The command caught every fault and gave these lines:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 1215 s
   SIGNOFF PARTIAL citrine_ibc (not signed off): 1 passed; not run: lock, design, bench, ...

The following table gives each fault, the finding that it stands for, the
run or model that caught it and the first error. A bench fault reruns all
twelve runs, and the named run is the one that the entry requires.

.. list-table::
   :header-rows: 1
   :widths: 28 8 18 36 10

   * - Fault
     - Finding
     - Caught by
     - First error
     - Time (s)
   * - bench_fault_no_picture_width
     - DR-17
     - test=limits
     - tag 8 at (0,0) returns vector (8,0), beyond the picture width
     - 419
   * - refmem_protocol_no_picture_bounds
     - DR-17
     - message model
     - invariant "a valid read returns the samples of its CTU"
     - 4
   * - bench_fault_new_ctu_from_owner
     - DR-18
     - test=core_reset
     - tag 14 at (16,80) returns vectors where none is valid
     - 405
   * - refmem_protocol_no_new_ctu_flag
     - DR-18
     - message model
     - invariant "owners follow the encoder's CTUs"
     - 3
   * - bench_fault_request_in_reset
     - DR-19
     - test=core_reset
     - cmd_ready low with no command outstanding
     - 409
   * - bench_fault_age_from_start
     - DR-20
     - test=newctu
     - tag 2 returns vector (-40,0), which is never valid
     - 407
   * - refmem_protocol_age_from_start
     - DR-20
     - message model
     - invariant "a valid read returns the samples of its CTU"
     - 3
   * - bench_fault_no_cancel
     - DR-21
     - test=strobes
     - RTL assertion a_coded_map
     - 430
   * - refmem_protocol_no_cancel
     - DR-21
     - message model
     - invariant "a coded block holds the current CTU's samples"
     - 3
   * - refmem_pipeline_no_cancel
     - DR-21
     - cycle model
     - error "coded bit set by a write of an older CTU"
     - 3
   * - refmem_protocol_command_across_ctu
     - interface rule
     - message model
     - invariant "a valid read returns the samples of its CTU"
     - 4

The clean copies took 362 s for the bench, 29 s for the message model and
86 s for the cycle model. With four entries at a time, the five bench faults
and the clean bench set the 1,215 s of the check, and the model faults add
almost nothing.

Four faults failed the named run alone. bench_fault_new_ctu_from_owner also
failed strobes, newctu, malformed and random, and
bench_fault_request_in_reset also failed malformed. In the sign-off's bench,
which keeps assertions on, bench_fault_no_cancel is stopped by the RTL
assertion a_coded_map before the bench's own checks report. ``make
bench-faults`` runs with assertions off, and there the bench's own checks
find it (5 errors in test=strobes).

3. The check seen to fail
=========================

Two scratch copies of the configuration, each with one entry in place of
the eleven, were run the same way and failed as they must:

.. code-block:: text

   FAIL  faults       0 of 1 items passed, 669 s
           fail bench_neutral_gid: no item of bench:run/test=search16 went from pass to fail
   FAIL  faults       0 of 1 items passed, 28 s
           fail refmem_protocol_no_cancel: the command exited with 2 and did not print
           'model: refmem_protocol FAILED: invariant "owners follow the encoder\'s CTUs" failed'

The first plants ``tests/cases/bench_neutral_gid.patch``, the group id of
survivor 13 that no run sees. The second plants a model fault with the
error of another invariant. ``make bench-faults`` and ``make model-faults``
failed on the same two inputs.

4. Notes
========

The fault check belongs to the project group, which the function run of
continuous integration (``--only lock,design,bench,mutants,coverage``) does
not select, so the faults do not run in CI and need no ``release`` flag for
its time. That run passed after the change, in 1,266 s with four cores, and
named faults among the checks not run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1264 s
   SIGNOFF PARTIAL citrine_ibc (not signed off): 5 passed; not run: gatesim, ..., goals, faults, record

The faults run in every whole sign-off run of ``make signoff``. The model
faults need rumur, and ``make signoff`` first runs ``make needs``
(``mk/needs.mk``), which installs the Debian package rumur when the program
is missing and stops the run before its first step when it can't. A model
command that fails on the clean copy is an error of the check ("the command
fails without the fault", seen with a scratch entry whose model source is
missing), so a sign-off run started by hand on a machine without rumur
fails all six model faults of each configuration (run t50: "make: ***
[mk/model.mk:34: model-check] Error 1", the line that tests for rumur). Every bench fault reruns the whole
bench, so the check adds about 20 minutes of four cores to that run.

The faults were run at four lanes only. The DR-19 fault is caught because
test=core_reset contains resets of three cycles, shorter than a ring_clk
cycle. After the first of them cmd_ready stays low, and only 4 of the 11
searches of the run complete. A bench whose short resets all met a ring_clk
edge would miss this fault.
