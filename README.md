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

**Not signed off.** Both levels were rebuilt from the RTL to GDS from a
clean checkout of commit d75b550, and `make signoff` ran the sign-off
command on each level in full and every own check in 1 h 57 min
([runs/r15_repairs.rst](runs/r15_repairs.rst)). Every check of the
sign-off command passed at both levels except these:

- `mtt_slice`: SIGNOFF OPEN on its die-area goal alone, 27 checks passed
  ([runs/signoff_mtt_slice.txt](runs/signoff_mtt_slice.txt));
- `goshen_mtt`: SIGNOFF OPEN on drc (the M4.W.3 'tool:' row), on levels
  (the slice's open verdict) and on its die-area goal, 27 checks passed
  ([runs/signoff_goshen_mtt.txt](runs/signoff_goshen_mtt.txt)).

Every own check passed on that build, each with its failing case: all 29
steps of `make signoff` passed.

The open items stand in [signoff/pending](signoff/pending) with their
figures and causes:

- the slice's utilization at the floorplan, 60.5% against 66%, after the
  floorplan trials of run records r06 and r09: at 66% the channels beside
  the stacked memories lack vertical tracks;
- the die areas against their goals: 26,019 um2 against 23,750 for the
  slice and 267,405 um2 against 246,500 for the top, both set by the
  slice's utilization;
- drc rule M4.W.3 at the top, a 'tool:' row: the deck reads the platform's
  memories inside the slices as empty cells, so the slice grid's via pads
  on their M4 supply pins are flagged (11,098 markers), where the slice's
  own run takes the memories as their pins and passes the deck. `make
  check-memory-markers` stands in and finds every marker on such a pin.

This build carries four repairs made after release 1.0, each with its
test (run record r15):

- `UPD_DONE` follows each slice's bursts to each engine on its own, so an
  update is no longer counted while an older burst of its slice waits at a
  stalled burst port (bench test `updates`, which failed before);
- the APB side reads the core reset through a synchroniser, and its
  request to the core falls outside the CORE state, so a core reset that
  meets a waiting access can no longer hang the APB port (register
  handshake bench and the sign-off crossing check);
- the hand-off SDC names the register that its port budgets count from and
  sources nothing, so it means the same in a plain timing session (`make
  check-handoff`, which fails on the former SDC);
- the slice's corner keep-outs stand at the columns' west corners by
  design, with the same slice layout byte for byte.

The RTL is frozen at commit f27f94a with the changes listed in the
specification, section 17. The figures below come from the `make signoff`
run of commit d75b550. The slice's layout is the same byte for byte as
that of commit 772fb24 (DEF sha256 489fbad9...); the top's was rebuilt
(DEF b8d2ccf3...). The known weaknesses are listed in the integration
notes, section 6.

The following table gives each target against its measured figure.

| Target | Limit | Measured (d75b550) | Check |
|---|---|---|---|
| Core clock, slice, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 900 ps | setup +7.9 ps, hold +5.7 ps at FF in sign-off; +8.8 / +7.6 ps in the flow | sign-off slack, flow final stage |
| Core clock, top (slices as their routed views) | 900 ps | setup +40.7 ps, hold +12.0 ps at FF in sign-off; +34.1 / +12.5 ps in the flow | sign-off slack, flow final stage |
| Flat timing across both levels, extracted, func SS setup | 0 ps | +8.8 ps; across slice edges +66.5 ps | flat timing |
| Flat hold, FF, both modes | 0 ps | +7.6 ps; across slice edges +34.5 ps; scan hops +5,065.8 ps | flat timing |
| Slice ports in all eight positions | within the slice's port budgets | all eight copies, least margin 5.4 ps (bursts out, u_slice6) | slice positions |
| Sustained rate, lowest burst port | 1,000 bursts per 1,000 cycles | 1,000 | sign-off bench `workload` |
| Latency, request to first burst | at most 14 cycles | 12 | sign-off bench `latency` |
| Uniform traffic, lowest port | no bound | 436 bursts per 1,000 cycles | sign-off bench `uniform` |
| Clock insertion, clock pin to any flop, SS | at most 646 ps | 519.8 ps | clock figures |
| Skew flat / within a slice, SS | 120 / 60 ps | 58.8 / 47.7 ps | clock figures |
| Slice tap arrivals, SS and FF | within 15 ps | 2.62 ps at 233 ps, 2.28 ps at 166 ps | tap report |
| Hold buffers | under 7% of cell area | slice 4.77%, top 4.43% | cell shares |
| SLVT share | at most 28% of cells | slice 9.88%, top 11.38% | cell shares |
| Static IR drop, slice | 0.5% | 0.30% | sign-off ir |
| Static IR drop, top | 2.0% | 1.84% | sign-off ir |
| Static IR drop, top and slice together | 2.5% per rail | 2.14% | sum of the two |
| Power on the workload, slice | no bound | 34.0 mW | sign-off power |
| Power on the workload, top with its eight slices | no bound | 299.8 mW (the slices 8 x 34.0 mW, the top's own 27.8 mW) | sign-off power |
| Die area, slice | goal at most 23,750 um2 | 26,019 um2, listed | sign-off goals |
| Die area, top | goal at most 246,500 um2 | 267,405 um2, listed | sign-off goals |
| Slice utilization at the floorplan | 66% | 60.5%, listed | floorplan check |
| Channels between slices | at most 10 um | 9.9 um | floorplan check |
| Router violations | 0 | slice 0, top 0 | flow route and ECO stages |
| Slice cells (planned 39,000) | at most 117,000 synthesized | 18,194 synthesized, 25,561 placed | sign-off size |
| Top cells (planned 28,000) | at most 84,000 synthesized | 47,456 synthesized, 73,841 placed | sign-off size |
| All cells, eight slices and the top | planned 340,000 | 278,329 placed (192,653 logic cells), with 72 SRAMs | sign-off figures |
| DRC deck | no marker | slice none; top 11,098 of M4.W.3, all on the memories' supply pins inside the slices, listed as a tool row | sign-off drc, memory marker check |
| Equivalence of the routed netlists with the RTL | proved | both levels | sign-off equiv, own equivalence |
| Scan shift through every chain | no wrong bit | 8 slice chains, 9 top chains | scan shift |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 29 of 30 and 20 of 20, top 26 of 30 and 18 of 20 | sign-off mutants |
| RTL coverage, lines and branches | 90% | 100% at both levels | sign-off coverage |
| `make signoff` from a clean checkout | under 6 h | 1 h 57 min (7,040 s) at d75b550 | run record r15 |

Run records are in [runs/](runs/), with [runs/runs.csv](runs/runs.csv)
for every run that decided something;
[runs/r07_slice_routed.rst](runs/r07_slice_routed.rst) tells how the
slice was brought to a clean route.

## Hand-off and release 1.0

`make handoff` collects the views of the build in `build/handoff`, as the
integration notes, section 1, describe; the manifest of the `make
signoff` run of commit d75b550 is
[runs/handoff_manifest_d75b550.txt](runs/handoff_manifest_d75b550.txt):

- `goshen_mtt.gds`, the assembled unit with its eight slices, in which the
  platform memories stand as empty cells to be merged at integration;
- the LEF of both levels, `goshen_mtt.lef` and `mtt_slice.lef`;
- Liberty of both levels at SS, TT and FF, each corner written in a
  timing session of its own;
- the routed netlists `goshen_mtt.v` and `mtt_slice.v`, and their SPEF;
- the SDC of each level in the functional and the shift mode, each naming
  the register whose clock pin its port budgets count from, and sourcing
  nothing;
- `MANIFEST`, with the sha256 of every view and the commit that built
  them.

`make check-handoff` loads those views alone in a fresh timing session in
the usual order and reproduces the top's slack of the flow's final report
within 2 ps (setup +34.07 ps at SS and hold +12.53 ps at FF against +34.1
and +12.5 in the run of d75b550).

**This build is not signed off.** Its open items are those of the State
section, with the figures of the table above.

Release 1.0 is commit f25c869, tagged `v1.0`, whose `make signoff` from a
clean checkout passed all 29 steps in 2 h 1 min with the figures of run
record r14 ([runs/r14_release.rst](runs/r14_release.rst), manifest
[runs/handoff_manifest_v1.0.txt](runs/handoff_manifest_v1.0.txt)). It was
not signed off either. Its `UPD_DONE` could count an update while an older
burst of the slice waited at a stalled port, a core reset could hang its
APB port, and its hand-off SDC counted the port budgets from the ideal
clock edge in a plain timing session; the build of d75b550 repairs these
(run record r15). No later tag has been set.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the four-state reset check and the register
handshake bench, while the flow takes both levels to GDS in the
background; then the early sign-off runs on the placed layouts, the
sign-off command's placement, macro, grid, routing, constraint and slack
checks on the routed slice and its slack check on the routed top, and the
project's own checks: floorplan, loads, GDS layers, tap arrivals, flat
timing across both levels, clock figures, cell shares, the slice ports in
all eight positions, the hand-off views, scan shift and equivalence of the
routed netlists with the RTL, each with a failing case. The top's
constraint, placement, macro, grid, routing and deck checks run only in
`make signoff`. A run closes with a count of passed and failed steps. It
fills about 10 GB under `build/`, and it stops at once when fewer than
20 GB are free there.

`make final-slice final-top` builds both levels from the RTL to GDS under
`build/` (make it a link to a folder outside the checkout), with 12 threads,
since the router's results depend on the thread count. Stages are redone
when the content of their inputs changes. `make handoff` collects the
hand-off views in `build/handoff`. `make check-handoff` times the top
afresh from those views alone, against the final stage's report within
2 ps, checks that every hand-off SDC sources nothing, and matches the
slice's LEF pins to its routed DEF and GDS; `make check-handoff-fails`
shows it failing on a moved slack, a moved pin and the sign-off
constraints read alone in their place.

`make signoff` rebuilds every level, runs the sign-off command on each in
full with `--record`, the slice first and then the top on 12 cores in the
background beside every own check, and then the memory marker check that
stands in for the top's M4.W.3 rule. It prints each step's verdict and
time, and its logs are in `build/signoff-log`. The sign-off command
compares the locked limits only where the specification's lock folder
stands beside the checkout; elsewhere its lock check is not applicable.

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).
