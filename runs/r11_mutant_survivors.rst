.. ===========================================================================
.. r11_mutant_survivors.rst : bench cases for the mutant survivors
.. ===========================================================================

=========================================
Run 11: Bench Cases for Mutant Survivors
=========================================

1 Cause
=======

The mutant check of sign-off 1.6d on commit 918d686 left eight survivors at
the top and three at the slice level. The bars were met, but each survivor
was to get a better test where the specification fixes what the mutant
changes. Each survivor was applied by hand to a copy of the RTL, in the
instance that the check drew, and the bench was run on the copy in the
simulator with the sign-off build options.

2 Bench Changes
===============

Three cases were added to existing runs. No run was added.

============ ========================================================== ===========
Run          Case                                                       Catches
============ ========================================================== ===========
errors       overlapping runs two and three ranks apart with the ranks   90
             between missing, for each first bank (the lowest run, the
             Goshen-MTT Specification, section 6.3, check 7)
errors       a high half of row 42 refused for data bit 127 while its    109
             low half is staged, then a good high half with no new low
             half, and lookups in both halves of the row (section 5.5)
updates      three updates to each slice waiting behind a full burst     30
             queue for a stalled engine, counted in UPD_DONE once
             traffic has drained (section 8)
============ ========================================================== ===========

Before the change, every run above the lowest in those cases also held the
offset, so a lost mask term between runs two or three ranks apart was hidden
by the terms of the ranks between. With one term of the select mask stuck,
the four bank pairs one rank apart were caught and the eight pairs two or
three ranks apart were not. All twelve now fail.

The refused high half of mutant 109 wrote its row and used up the staged
half. The lookup of page 200 then ends with INVALID_PAGE and UPD_REFUSED of
the slice reads 27 instead of 26.

Mutant 30 lets the wait count of the current update group wrap when a burst
is sent in the cycle in which the group's wait reaches zero, so the group's
remaining updates wait for 31 more bursts. With fewer bursts behind them,
UPD_DONE of the slice stays two short for good and the sync after the case
fails. Mutants 30 and 109, and mutant 90 at one pair of each distance,
were also applied in each of the other seven slices, and each case fails
there too.

The errors run grew from 12,926 to 13,370 cycles and the updates run from
6,970 to 8,059. The twelve runs take 106,388 cycles together, 18.8 s of
simulation as sign-off measured it on a loaded machine (14.6 s for the same
runs before the change, on a lighter load).

3 Survivors No Port Test Can Catch
==================================

The following survivors change nothing that the specification fixes at a
port, or nothing at any port.

======== ========================================================================
Mutant   Reason
======== ========================================================================
2        In the cycle in which the current update group reports its last update,
         the next group is not moved up, so its first evt_update may come one
         cycle later. Counts and order are unchanged. The specification's
         sections 8 and 9.2 say that evt_update and UPD_DONE advance only once
         the earlier bursts have left, and fix no cycle. The top's count already waits for whatever bursts the
         slice has made up to the cycle in which it sees the pulse, so a later
         pulse can only add bursts made after the write to those it waits for.
20       The APB reset synchroniser releases at the first pclk edge after
         presetn rises instead of the second. While presetn is low the outputs
         are held low as section 10.2 requires. An access whose setup phase is
         at the first edge after the release is answered one pclk cycle
         sooner. The specification fixes neither that recovery time nor the
         wait states of a local register.
22       The validity banks are cleared while the clear address runs from 64 to
         255, each of the 64 rows three times, instead of from 0 to 63. The clear
         ends at address 255 either way, tables_ready rises in the same cycle and
         every row holds zeros. No pass is in flight and no update is taken
         before tables_ready, so only the memory pins during the clear differ.
27       access_ack loses its own reset and falls one clk cycle later, when the
         reset clears the synchronised request. The handshake reset lasts at
         least three clk edges, so the state is the same at its release. During
         an APB reset the pclk side holds its copy of the acknowledge cleared
         until two pclk edges after release. During a core reset it answers
         with PSLVERR without looking at it, and its copy of the core reset
         releases two pclk edges after rst_n rises, long after the
         acknowledge has fallen in both versions.
91       request_seen resets to 0 instead of 1. The synchronised request is
         cleared at the same edges, so start is low in both versions in the
         cycle after reset, and at the release request_seen takes the low
         request in both. A proof of equivalence of mtt_core_regs by induction
         over four cycles, run by hand and not kept, holds for all 4,490
         matched signals, outputs included. The same proof fails on mutant 27
         at access_ack.
92       The UPD_DONE tracker of slice 0 keeps its waiting flag set once an
         update is seen, so it takes a new snapshot of the bursts made each time
         the last one completes. UPD_DONE never counts an update early and ends
         at the same value, but an update seen while a needless snapshot is
         pending waits until that snapshot completes, and the next one then also
         takes in the bursts made meanwhile, after the write. Section 8 allows
         that wait, and the Goshen-MTT Port Behaviour, section 3, only forbids
         counting an update while a burst made before it waits.
99       During a run write the three banks not written are also enabled and
         read. No lookup is in stage L in that slot, since the update took the
         issue slot, and at stage U every bank output is masked by the chunk's
         run count, so the extra reads reach no output.
12       The last pass of a request also writes its context's progress back,
         as the context is freed. A freed context is not granted until a new
         request is allocated to it. A pass granted in the cycle of the
         allocation takes the new request's progress directly, and the
         allocation writes the flops at the end of that cycle, so the value
         written at the freeing is never read.
======== ========================================================================

Mutant 12 is the slice level's number. The others are the top's.

No sentence is proposed for the specification. A bound on how soon UPD_DONE
counts an update, which mutants 2 and 92 would break, would not hold for the
RTL either. A burst sent in the cycle or two before the slice reports the
update is counted with the bursts that the update waits for, even when its
pass was issued after the update.

4 Weakness Noted
================

The comment above the handshake in mtt_core_regs says that the request must
be seen low after either reset before a new access starts. The reset value
of request_seen does not do this (mutant 91 is equivalent). What keeps an
access from being replayed is only that the APB side drops its request at
its first pclk edge in reset, and a short core reset lets the core side
release before that edge.

The core_reset run was repeated on a copy of the RTL with display
statements added, and nothing else changed. After the 3-cycle reset 39 ns
into a waiting UPD_DONE read, the core side started the read again 6 ns
after the reset asserted. After the one 48 ns into a waiting CLEAR write, it
carried the CLEAR out again 9 ns after the reset asserted. The Goshen-MTT
Specification, section 10.1, says that no access is replayed. No port shows
it. The counters that the repeated CLEAR zeroes were zeroed by the reset a
few cycles before, with the ports closed, and the APB side answers the
repeated read with PSLVERR. The bench therefore passes. The design was not
changed.

A related point was read from the RTL and not run. The core side carries a
CLEAR out a few core cycles after it sees the request, while the APB side
waits about two pclk cycles more for the acknowledge. An APB reset in that
time drops an access whose clear is already done. Section 10.2 calls a
waiting access dropped and the counters unaffected, and does not say
whether such a clear stands.

5 Mutant Check
==============

Both levels were run with --only mutants on the bench of commit d74ae63,
against the lists of commit 918d686. The bars are 85% of the mutants drawn
over all modules and 70% of those in control logic.

======= ======== ============ ============ ===========================
Level   Draw     918d686      d74ae63      Survivors at d74ae63
======= ======== ============ ============ ===========================
top     all      26 of 30     26 of 30     2, 20, 22, 27
top     control  16 of 20     17 of 20     91, 92, 99
slice   all      28 of 30     29 of 30     12
slice   control  19 of 20     20 of 20
======= ======== ============ ============ ===========================

Mutant 90 is now caught by the errors run, 30 by the updates run and 109 by
the errors run. The draws are the same as before. The top's all draw stays
at 26 because none of its four survivors can be caught at the ports.

Coverage, gate-level simulation and the other sign-off checks were not run
on these commits.
