Testbench coverage
==================

Coverage is measured on the RTL under every run of the top-level testbench, with the runs' data merged.
`make coverage` builds the testbench in Verilator with line coverage, which also records both arms of every
if and ?: and every case item, and runs the runs that designs/panaro_sni.json lists. Lines and branches of a
module count once over all its instances and parameter sets. The testbench and the SRAM and cell models are
not instrumented. The block and the lane's units must each reach 90% of lines and of branches.

The script fails below 90%, when its design file, run list or a source is missing, when a run writes no
coverage data, and when an exclusion matches no uncovered point. It writes summary.txt, uncovered.txt and
annotated sources under build/coverage/all. `make coverage-bad` shows it refusing the run lists in
tests/cases/coverage_bad.

Exclusions
----------

The excluded points and their reasons are kept in scripts/coverage.exclude.toml, in the form that the
sign-off configuration takes.

.. table:: Excluded points

   ============== ========================================== ==============================================
   unit           code                                       reason
   ============== ========================================== ==============================================
   sni_bist       default of the march table                 every step that the controller runs is listed
   sni_bist       bits beyond a macro's width                every macro is as wide as its controller
   sni_lane_regs  counter saturation                         byte counters need 2^32 / 32 beats (0.12 s),
                                                             the others 2^32 events (3.8 s)
   ============== ========================================== ==============================================

Points still uncovered
----------------------

Three branch arms are not reached: the trimmer's walk count stepping down on a drain pass after its walk
has ended, the walk's return to the first row of a context's share, and a timeout entry leaving the
in-order queue together with the data entry ahead of it.
