# Goshen-MTT

Goshen-MTT is the host memory translation unit of an 800 Gb/s RDMA SmartNIC,
built in ASAP7 at 1.11 GHz. Eight DMA engines send requests (region key, byte
offset, length, tag) on the west edge; a request crossbar steers each by a hash
of its key to one of eight identical slice partitions, which look the request
up in their region, level-1, run and validity tables and cut it into host
bursts of at most 512 bytes; a burst crossbar returns the bursts to the engines
on the east edge. The context engine fills the tables through one update port,
and configuration and status are on 32-bit APB.

![Routed top level: eight slices around the spine](doc/pictures/goshen_mtt.png)

The design has two levels: the slice `mtt_slice` (nine SRAMs), hardened once
and placed eight times with the south row mirrored, and the top `goshen_mtt`.
The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst), the plan review
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration [doc/integration.rst](doc/integration.rst).

## State

**Not signed off.** Both levels are built from the RTL through routing, a
routed ECO, extraction and GDS, and the hand-off views are written
(`make handoff`). The slice is signed off: its whole sign-off run on the
routed slice, repeated at commit d7eb3df on a layout rebuilt from a clean
checkout, gave SIGNOFF PASS
([runs/signoff_mtt_slice.txt](runs/signoff_mtt_slice.txt)). The top routes
with no violation and meets setup and hold in the flow (+29.6 / +4.7 ps)
and in the sign-off command's slack check (48 of 48 items; functional SS
setup +35.2 ps, FF hold +4.1 ps).

The top's whole sign-off run on the layout of commit 08fa3af (files of
commit 918d686) ended with SIGNOFF OPEN: 29 checks passed and only drc is
open ([runs/signoff_goshen_mtt.txt](runs/signoff_goshen_mtt.txt)). Lock,
rebuilt, size, structure, design, equiv, rtl, coverage, bench, placement,
gatesim, mutants, lvs, crossings, grid, power, macros, parasitics,
electrical, slack, corners, ir, exceptions, constrained (19 of 19), clocks,
sdc, routing, levels and goals passed. Drc is open on one rule, M4.W.3, as
a 'tool:' row, tried again in that run and once more at commit e3ef8a3
(`--only drc` on the layout rebuilt from a clean checkout), with the same
10,994 markers both times: at the top the command reads the platform's
memories inside the slices as empty cells, where the slice's own run takes
them as their LEF pins and leaves the markers on those pins to the memory,
so the via pads on the memories' M4 supply pins are flagged. `make check-memory-markers` stands in and passed
on both runs' markers (every one on such a pin; it fails on a marker moved
off the pins). The run took about 8 hours 10 minutes, of which the SDC
audit of each mode took about 2.5 hours, one mode after the other.

In the functional mode the scan hops into the slices are false for setup
(scan_en holds every scan mux on its data pin; the reason and its proof
stand beside the exception in the top's functional constraints). After
routing, the top's local clock trees are balanced on the extracted wires
to the slices' mean register arrival. Each open item stands in
[signoff/pending](signoff/pending) with its figure and cause: the slice's
utilization (60.5% against 66%) and the M4.W.3 tool row.

The following weaknesses were found and are not changed in this layout:

- After a core reset of a few cycles during a waiting APB access, the core
  side carries that access out again, which the specification's section
  10.1 excludes. No port shows it, since the access is a read whose answer
  is dropped or a CLEAR of counters that the reset has already zeroed
  (run record r11).
- The routed top keeps nine buffers with open outputs, which drove the
  scan outputs' constants before the chains were stitched.
- The GDS carries the placement blockages on layer 31/0, which the kit
  does not have (integration notes, section 1).

The RTL is frozen at commit f27f94a (specification, section 17): a later
RTL change needs a reason from a report, a review or a failing test.

The slice's layout figures come from the build of commit b228dd6's flow
scripts; the slice's layout is the same byte for byte at commit 80e142c.
The top's layout figures and the own checks come from commit 08fa3af
(files of commit 1a8896f, which changed no flow input).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty, slice | 900 ps | setup +7.7 ps, hold +5.7 ps in sign-off (d7eb3df); +8.6 / +7.6 ps in the flow (b228dd6) | sign-off slack, flow final stage |
| Core clock, top (slices as their routed views) | 900 ps | setup +35.2 ps, hold +4.1 ps at FF in sign-off; +29.6 / +4.7 ps in the flow (08fa3af) | sign-off slack, flow final stage |
| Flat timing across both levels, extracted, func SS setup | 0 ps | +8.6 ps; across slice edges +60.1 ps (08fa3af) | flat timing |
| Flat hold, FF, both modes | 0 ps | +6.7 ps; across slice edges +23.5 ps (08fa3af) | flat timing |
| Sustained rate, lowest burst port | 1,000 bursts per 1,000 cycles | 1,000 (23fe2d6) | bench `workload` |
| Latency, request to first burst | at most 14 cycles | 12 (23fe2d6) | bench `latency` |
| Uniform traffic, lowest port | no bound | 436 bursts per 1,000 cycles (23fe2d6) | bench `uniform` |
| Clock insertion, clock pin to any flop, SS | at most 646 ps | 518.6 ps (08fa3af) | clock figures |
| Skew flat / within a slice, SS | 120 / 60 ps | 49.7 / 47.7 ps (08fa3af) | clock figures |
| Slice tap arrivals, SS and FF | within 15 ps | 2.0 ps at 231 ps, 1.8 ps at 165 ps (08fa3af) | tap report |
| Hold buffers | under 7% of cell area | slice 4.77%, top 3.74% (08fa3af) | cell shares |
| SLVT share | at most 28% of cells | slice 9.9%, top 11.9% (08fa3af) | cell shares |
| Static IR drop, slice | 0.5% (of 2.5% per rail) | 0.30% in sign-off (d7eb3df) | sign-off ir |
| Slice power, workload | no bound | 34.0 mW in sign-off (d7eb3df) | sign-off power |
| Slice utilization at the floorplan | 66% | 60.5% (b228dd6), listed | floorplan check |
| Channels between slices | at most 10 um | 9.9 um (0aaa9e4) | floorplan check |
| Router violations | 0 | slice 0 (b228dd6), top 0 (08fa3af) | flow route and ECO stages |
| Slice cells (planned 39,000) | at most 117,000 synthesized | 18,367 synthesized, 25,557 routed (b228dd6) | synthesis, final stage |
| Top cells (planned 28,000) | at most 84,000 synthesized | 71,339 routed (08fa3af) | final stage |
| DRC deck, top, judged rules | no marker | 10,994 of M4.W.3, all on the memories' supply pins inside the slices (08fa3af), listed as a tool row | sign-off drc, memory marker check |
| Equivalence of the routed netlists with the RTL | proved | both levels (08fa3af) | equivalence |
| Scan shift through every chain | no wrong bit | 8 slice chains, 9 top chains (08fa3af) | scan shift |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30 and 17 of 20, slice 29 of 30 and 20 of 20 (d74ae63, --only mutants, and d7eb3df, whole slice run) | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100% (fe669ff) | sign-off coverage |

Run records are in [runs/](runs/); [runs/r07_slice_routed.rst](runs/r07_slice_routed.rst)
tells how the slice was brought to a clean route.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels and a four-state reset check, while the flow takes both
levels to GDS in the background; then the early sign-off runs on the placed
layouts, the sign-off command's placement, macro, grid, routing, constraint
and slack checks on the routed slice and its slack check on the routed top
(the top's constraint check, whose SDC audit takes over two hours, and its
placement, macro, grid and routing checks run only in `make signoff`), and
the project's own checks
(floorplan, tap arrivals, flat timing across both levels, clock figures,
cell shares, scan shift and equivalence of the routed netlists with the
RTL), each with a failing case. It closes with a count of passed and failed
steps. A run fills about 10 GB under `build/`, and it stops at once when
fewer than 20 GB are free there.

`make final-slice final-top` builds both levels from the RTL to GDS under
`build/` (make it a link to a folder outside the checkout), with 12 threads,
since the router's results depend on the thread count. Stages are redone
when the content of their inputs changes. `make handoff` collects the
hand-off views in `build/handoff`. `make check-handoff` times the top
afresh from those views alone, against the final stage's report within
2 ps, and matches the slice's LEF pins to its routed DEF and GDS; `make
check-handoff-fails` shows it failing on a moved slack and a moved pin.
`make signoff` rebuilds every level,
runs the sign-off command on each in full and every own check, with the
memory marker check that stands in for the top's M4.W.3 rule.

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).
