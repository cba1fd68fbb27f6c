# Goshen-MTT

Goshen-MTT is the host memory translation unit of an 800 Gb/s RDMA SmartNIC,
built in ASAP7 at 1.11 GHz. Eight DMA engines send requests (region key, byte
offset, length, tag) on the west edge; a request crossbar steers each by a hash
of its key to one of eight identical slice partitions, which look the request
up in their region, level-1, run and validity tables and cut it into host
bursts of at most 512 bytes; a burst crossbar returns the bursts to the engines
on the east edge. The context engine fills the tables through one update port,
and configuration and status are on 32-bit APB.

![Placed top level: eight slices around the spine](doc/pictures/goshen_mtt.png)

The design has two levels: the slice `mtt_slice` (nine SRAMs), hardened once
and placed eight times with the south row mirrored, and the top `goshen_mtt`.
The specification is [doc/spec.rst](doc/spec.rst), the port behaviour
[doc/interface.rst](doc/interface.rst) and the plan review
[doc/design_review.rst](doc/design_review.rst).

## State

**Not signed off.** Both levels are placed at full size from a clean checkout,
and the landing checks pass (commit 9371caa, with the mutant rows since
dropped). Clock trees, routing, GDS, flat timing on extracted parasitics and
the sign-off runs of both levels are open. The table names the commit of each
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 900 ps | slice +46 ps placed (c2e7ecb), top +2.6 ps placed (0aaa9e4), ideal clocks | placement |
| Sustained rate, lowest burst port | 1,000 bursts per 1,000 cycles | 1,000 (0aaa9e4) | bench `workload` |
| Latency, request to first burst | at most 14 cycles | 12 (0aaa9e4) | bench `latency` |
| Uniform traffic, lowest port | no bound | 436 bursts per 1,000 cycles (0aaa9e4) | bench `uniform` |
| Slice cells (planned 39,000) | at most 117,000 synthesized | 18,367 synthesized, 21,326 placed (c2e7ecb) | synthesis |
| Top cells (planned 28,000) | at most 84,000 synthesized | 44,538 synthesized, 56,997 placed (0aaa9e4) | synthesis |
| Slice utilization at the floorplan | 66% | 66.6% (c2e7ecb) | floorplan check |
| Channels between slices | at most 10 um | 9.9 um (0aaa9e4) | floorplan check |
| SLVT share | at most 28% of cells | slice 4.1%, top 6.0% (placed) | placement |
| Static IR drop | 0.5% slice, 2.0% top | estimates only: slice 0.47%, top 1.35% | placement |
| Clock insertion, skew, tap match, hold buffers | 646 ps, 120 and 60 ps, 15 ps, 7% | not built yet | |
| Mutants caught | 85% of 30, 70% of 20 in control | both levels pass (9371caa) | sign-off mutants |

Open items stand in [signoff/pending](signoff/pending). Run records are in
[runs/](runs/).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the sign-off command's lock, design, bench and mutant checks at
both levels, a four-state reset check, the flow at full size as far as it goes,
the early sign-off runs on the placed layouts, the floorplan checks with their
failing cases, and equivalence of the last netlists with the RTL. It closes
with a count of passed and failed steps.

`make place` builds both levels from the RTL to placed layouts under `build/`
(make it a link to a folder outside the checkout). Stages are redone when the
content of their inputs changes.

The project needs the installed sign-off command `signoff`, which is its
sign-off, and the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).
