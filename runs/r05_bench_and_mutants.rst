.. ===========================================================================
.. r05_bench_and_mutants.rst : testbench figures, mutants and coverage
.. ===========================================================================

=====================================
Run 5: Testbench, Mutants, Coverage
=====================================

1 Runs
======

The top-level testbench has twelve runs, written from the specification
against the reference model. The following table gives the sign-off
bench run on commit b59776b (Verilator, 11.4 s of simulation in all).

============ ======== ======================================================
Run          Cycles   Figures and notes
============ ======== ======================================================
workload     6,493    ``bursts_per_kcycle 1000`` on all eight ports; at
                      least 38 requests in flight at each slice
latency      4,481    ``latency_cycles 12`` over 240 requests, best and
                      worst alike
uniform      6,804    ``uniform_bursts_per_kcycle 436`` (ports 436 to 785,
                      mean 584)
errors       12,926   every status, the check order, overlapping runs, 26
                      refusals a slice, CLEAR
split        3,959    4 KB, 512-byte, run-end and chunk crossings
updates      6,970    run base rewritten in mid-request, ``UPD_DONE`` held
                      behind a stalled engine
stalls       11,259   starvation case: worst first burst 898 cycles against
                      a bound of 2,000
core_reset   14,204   2- and 400-cycle pulses, six resets inside APB
                      accesses
apb_reset    7,204    traffic and counters unaffected
validity     4,170    page 300 of a 2 MB run invalid, row crossing
powerup      11,481   count 1 with runs 9 to 11 never written, from random
                      memory contents
random       14,904   seed 1
============ ======== ======================================================

The directed cases run on all eight slices at once. Random, stalls,
errors and split also pass on seeds 2 to 9, and the reset runs at periods
of 0.7, 1.3 and 2.5 ns. The lowest uniform-traffic port falls to between
407 and 497 on seeds 2 to 5, below the plan's estimate of about 600; no
limit applies to it.

2 Mutants
=========

The sign-off mutant check (commit b59776b) caught 26 of 30 over all modules
and 16 of 20 in control logic, against bars of 26 and 14. The first bar is
met with no margin. The survivors are listed below with the reason that no
test of the ports catches them. None was removed by a change of the design.

======== ===================================================== ==========================================
Mutant   Place                                                 Why it survives
======== ===================================================== ==========================================
2        slice update-completion pulse, ``mtt_slice_events``   moves ``evt_update`` by cycles only, which
                                                               ``UPD_DONE`` absorbs
20       first stage of the APB reset synchroniser             releases the APB reset one cycle early
22       validity clear condition, ``mtt_slice_clear``         clears the 64 validity rows four times over
27, 91   reset of the core side of the APB handshake           the APB side drops a waiting access itself
90       run select mask, ``mtt_slice_run``                    not found: every pair of banks is compared
92       ``UPD_DONE`` pending flag, ``mtt_upd_track``           not found: advances on the next snapshot
99       level-1 stage run enable, ``mtt_slice_level1``        enables idle run banks during a level-1 write
======== ===================================================== ==========================================

Mutants 90 and 92 may be observable by a case that the bench lacks, and
stay open as weaknesses of the bench.

3 Coverage
==========

The coverage check passes at both levels: at the top every one of 761
lines and 261 branches is reached (commit fe669ff).

4 Unchecked
===========

Gate-level simulation passed on the synthesized netlist only (201 s); the
final netlists did not exist yet.
