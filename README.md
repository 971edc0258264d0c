# Meersburg-RRU

Meersburg-RRU is the link retry and ordering recovery unit of a memory-cube
host controller. It joins eight 16-lane, 12.5 Gb/s cube links to eight
upstream port pairs of the processor fabric, checks and regenerates the
CRC of every flit, replays lost packets from a 512-flit retry buffer per
link, rebuilds tag state when a link retrains and holds later requests
behind a 32-entry posted-write ordering window. It is built in ASAP7 at a
1.0 GHz core clock as a link partition `rru_link`, hardened once and placed
eight times, and a top level `rru_top`.

![rru_top routed](runs/rru_top-route.png)

The picture shows the routed top of round s17k, drawn from its database by
`make pictures`: the eight partitions along the south edge, each slice's
tag and header banks and logic above them, the ordering window (`u_window`)
in the middle and the core_clk trunk in red. The partition of run p5 (round eco5) is in
runs/rru_link-route.png.

## Status

The design is **not signed off**, and release 1.0 has not been made.
`make signoff` from a clean checkout has not been run.

The RTL of commit da325ac mends eleven faults found at the ports of both
levels: the link's retrain handshake, retry limit and retrain exit, its
packet start check, length errors on a quiet link (a keep-alive PRET), the
crossing depth (only 6 is accepted), and at the top the reissue of tag 255,
late headers and reissued reads after a retrain, the window's retire on a
large acknowledgement step and the posted-tag rule. The RTL of commit
ab163e2 mends a twelfth: a far-end TRAIN with flag 21 returned its `rrp`,
so a posted write that the cube never accepted could leave the window at a
retrain with no ERROR response. The specification and the interface state
the mended rules. Each fault has a run in the benches that failed before
its mend (runs/2026-12-28-mends.rst and runs/2026-12-30-link-q3.rst).

Both levels must be laid out and signed off again on this RTL. The
partition has been, as run q3 below, whose views the top is to read. The
top has not: run t4 took the RTL of e92584c, on run q3's views,
through placement and its clock tree (runs/2026-12-30-top-t4.rst), run t2 took the RTL of
da325ac through the clock tree and global routes, and the top's last
routed layout, round s17k, is of the RTL of 858963a, which still holds
the six top-level faults that the RTL of da325ac and ab163e2 mends (the
reissue after a later write of the port, the late header of a closed port,
the reissue of tag 255, the flag-21 TRAIN's rrp, the window's retire on a
large acknowledgement step and the posted-tag rule). Round s17k's views
are therefore not to be handed off. The new top layout has not finished:
on a rebuilt build folder, run q3 and run t4 were repeated to the top's
clock tree with the same figures, and routing, the ECO rounds and the
top's sign-off are still to run (runs/2026-12-30-top-t4.rst, section 3).
The layout figures in the tables below come from runs on the
earlier RTL unless a row names run q1, q3, t1, t2, t4 or a commit from
da325ac on.

| Level | Status | Run and commit | Record |
|---|---|---|---|
| `rru_link`, mended RTL | `SIGNOFF PASS`, 28 checks, setup +0.017 ns at SS, hold +0.002 ns at FF, IR 0.45%, 86.40 x 172.80 um (2:1) | run q3, `make layout-rru_link` on the RTL of ab163e2, its ECO round run again with the slew plan of commit 092465f | runs/2026-12-30-link-q3.rst |
| `rru_link`, RTL of da325ac | `SIGNOFF PASS`, 28 checks, setup +0.016 ns at SS, hold +0.004 ns at FF, IR 0.48%, 86.67 x 173.34 um (2:1) | run q1, `make layout-rru_link` (one ECO round), flow of commit da325ac | runs/2026-12-28-mends.rst |
| `rru_link`, earlier RTL | `SIGNOFF PASS`, 28 checks, setup +0.006 ns, hold +0.006 ns, 86.94 x 173.88 um (2:1) | run p6, flow of commit 89b0e38, RTL of 49b8264 | runs/2026-12-26-rru_link-pass5.rst, section 7 |
| `rru_top`, RTL of da325ac | synthesis, placement, clock tree and global routes, run t2: setup -31.7 ps placed, -44.5 ps after the tree (hold -39.9 ps) and -184.8 ps on the global routes (flow's estimate, no repair there), no overflow; the register tree reads about 100 ps later on the global routes than on the estimate it was built on, most of it on two upper nets; worst on the window's count registers; detailed routing, ECO rounds and sign-off not run | run t2 on run q2's views (equal to run q1's), flow of commit 6e0f86e, RTL of da325ac | runs/2026-12-29-top-t2.rst |
| `rru_top`, earlier RTL, last full run | `SIGNOFF OPEN` (26 groups pass): setup -0.0169 ns on 8 endpoints, hold -0.000028 ns at FF on one endpoint, slew 0.667 ns on 24 pins, the `port_buffers` tool row, port skew 50.5 ps and clock slew 68.0 ps at TT | round s17j, flow of commit d7dc6bb, RTL of 858963a | runs/2026-12-27-rru_top-pass13.rst |
| `rru_top`, earlier RTL, closing round on round s17j | sign-off subset: setup -0.0142 ns on 17 endpoints, hold met, slew 0.343 ns on 8 pins of one window net | round s17k, flow of commit 3db9e34 | runs/2026-12-27-rru_top-pass13.rst, section 4 |

Every open item is listed in `signoff/pending` with its best figure and
cause. The rows of the top's sign-off items name the items that round
s17k missed, and are to be checked against the first sign-off run of the
top on the mended RTL.

The script `flow/rru_top/eco_reroute.tcl` is not part of the make chain.
It routes again the nets of a round's router violations, and ran as round
s17i at flow commit c816db8.

The RTL changes since the first full pass (commit 32a087b) are given with
their reasons in the specification, section 1.4. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit.

## Targets and results

The table gives each target of the requirements against the latest
measured figure, with the run or check that gave it. Each run is described
in its record in `runs/` (one file a pass and level, named by date), and
the run table `runs/runs.csv` lists every run with its commit. Partition
figures come from RTL commit 49b8264, which equals the frozen RTL for the
partition.

| Target | Requirement | Measured | Run or check |
|---|---|---|---|
| Line rate, `link_flits_per_cycle`, at `CROSSING_DEPTH` 6 (the only depth accepted) | at least 1.98 | 1.9968 (partition bench), 1.988 (top bench) | `signoff --only bench`, CI on commit e92584c |
| Replay latency, `replay_latency_cycles` | at most 7 | 6, from E0 to the FIFO write of the first replayed word; a run fails above 7 | both benches, `+test=replay` and `+test=full`, CI on commit e92584c |
| Full-buffer replay, `replay_span_cycles`, at `CROSSING_DEPTH` 6 | at most 256 | 256; a run fails above 256 | both benches, CI on commit e92584c |
| Benches | all runs pass | partition 12 of 12 (2.1 s of simulation), top 12 of 12 (25.1 s of simulation in CI beside a partition ECO round at ten threads) | `signoff --only bench`, CI on commit e92584c |
| Coverage, partition | 90% of lines and branches | 98.9% lines, 98.4% branches | `signoff --only coverage`, CI on commit e92584c |
| Mutants, partition | 85% (control 70%) | 93.3% (95%), survivors listed in runs/2026-12-29-tests-t1.rst | `signoff --only mutants`, CI on commit e92584c |
| core_clk setup at SS, `rru_link`, signed off | met | +0.017 ns at SS on the RTL of ab163e2 (run q3); +0.016 ns on the RTL of da325ac (run q1); +0.006 ns on the RTL before the mends (run p6) | `signoff run --record`, runs q3, q1 and p6 |
| Hold, `rru_link`, signed off | met | +0.002 ns at FF, met at SS, TT and FF in both modes | `signoff run`, run q3 |
| Other sign-off checks, `rru_link` | pass | all 28 checks pass, `SIGNOFF PASS`, in run q3 (RTL of ab163e2, after its ECO round's slew mend) and run q1 (commit da325ac), and before the mends in runs p6 and p5 | `signoff run --record`, run q3 |
| IR drop, `rru_link` | 0.5% | 0.45% (own M6 supply pins as sources) | `signoff run`, run q3 |
| Hold buffers, `rru_link` | under 8% of cell area | 3.74% (2,379 buffers) | `make check-cells-rru_link`, run q3 |
| SLVT share, `rru_link` | at most 32% of cells | 17.73% | `make check-cells-rru_link`, run q3 |
| core_clk skew, `rru_link` | at most 80 ps | 66.0 ps SS, 38.1 ps FF | `make check-clock-rru_link`, run q3 |
| core_clk insertion, `rru_link` | 350 ps | 259.0 ps at SS, 152.8 ps at FF | `make check-clock-rru_link`, run q3 |
| Retry bank clock offsets | at most 60 ps, listed | 53.7 and 58.8 ps early at SS, input setup +17.1 and +19.7 ps at SS, hold +42.8 and +47.1 ps at FF | `make check-clock-rru_link`, run q3 |
| Partition utilization and outline | 54% at the floorplan, twice as tall as wide | 54.2% at the floorplan, 86.40 x 172.80 um, exactly 2:1, 14,930 um2 | `make check-floorplan-rru_link` and `signoff run`, run q3 |
| Deliberate clock offsets | at most 60 ps, listed | retry banks 47.3 and 56.0 ps early at SS, 23.3 and 31.6 ps at FF (run p5, runs/rru_link_clock_offsets.rst); top banks -42.4 to +57.3 ps at SS and the ECO round's five clock gates +29.2 to +57.6 ps, listed, all within the bound (round s17j, runs/rru_top_clock_offsets.rst) | `make clock-offsets-rru_link`, run p5; `make clock-offsets-rru_top`, round s17j |
| Scan chains, partition | every chain shifts | 4 chains pass at gate level | `make scan-shift-rru_link`, run q3 |
| Scan chains, top | every chain shifts | 34 chains (top and eight partition copies) pass at gate level, 42,514 shift cycles | `make scan-shift-rru_top`, rounds s17e to s17g and s17j |
| Reset, four-state | no control output X | pass, partition (run q3); pass, top (synthesized netlists of run s17, which rounds s17f to s17j keep: 25 control outputs known within 7.33 ns, run again on round s17j) | `make reset-sim-*` |
| Gate simulation, `rru_top` | the bench passes on both netlists | pass on the synthesized and final netlists of rounds s17f, s17g and s17j (24 of 24) | `signoff run`, rounds s17f, s17g and s17j |
| Benches, top, against mutants | 85% (control 70%) | 90% (85%), coverage 99.6% lines and 98.8% branches, survivors listed in runs/2026-12-29-tests-t1.rst | `signoff --only mutants`, CI on commit e92584c |
| core_clk setup at SS, placed, `rru_top` | within 50 ps | run t1 (RTL of da325ac): -0.022 ns on the flow's estimate (run s12, RTL of 858963a: -0.014 ns) | placement repair of run t1; `make timing-rru_top`, run s12 |
| core_clk setup and hold, `rru_top`, signed off | met | round s17j (full run): setup -0.0169 ns at SS (8 endpoints, slice 4's header bank address pins), hold -0.000028 ns at FF (one endpoint), open; round s17g: setup -0.0225 ns, hold -0.0027 ns; round s17f (full run): setup -0.023 ns (37 endpoints), output setup -0.012 ns (6 outputs), hold -0.0002 ns (1 endpoint); round s17e: -0.015, -0.021, -0.024 ns; run s17 before any round: -0.112, -0.028, -0.038 ns | `signoff run`, rounds s17f, s17g (without clocks and sdc) and s17j |
| core_clk insertion and skew, `rru_top` | 595 ps, 100 ps across levels, 15 ps at each boundary | round s17j: top registers at 534.6 ps at SS (met), partition pins 244.9 to 263.1 ps (plan 245 ps), skew across levels 104.2 ps at SS and 86.2 ps at FF (met), boundary skew 22.1 to 52.2 ps at FF, open; round s17g: 113.6 ps, 92.1 ps, 21.8 to 47.5 ps; round s17f: 110.9 ps, 90.0 ps, 24.4 to 45.2 ps; run s17 before any round: 108.9 ps and 87.5 ps, 17.7 to 41.5 ps | `make check-clock-rru_top`, rounds s17f, s17g and s17j and run s17 |
| Clock checks, `rru_top` | port registers within 50 ps of the mean, clock slew 60 ps | round s17j: port skew 50.5 ps at SS on one register (round s17e's clock slew split), clock slew 68.0 ps at TT on 13 window registers, open; round s17e: 99.5 ps, 88.7 ps on 15 registers | `signoff run`, rounds s17e and s17j |
| Hold buffers, SLVT share, `rru_top` | under 10% of area, at most 32% | round s17j: 8.56%, 14.00% (round s17g: 8.11%, 14.05%; run s17: 4.97%, 13.95%) | `make check-cells-rru_top`, round s17j |
| Cells, `rru_top` | at most 1.5 times the planned 67,000 (specification, section 1.4) | 87,226 synthesized on the RTL of da325ac, pass (73,790 on the RTL of 858963a) | `signoff --only size`, commit da325ac |
| Channels at the top | at most 10 um | 8.63 um, link 0 on the west core edge | `make check-floorplan-rru_top`, run s9 |
| Top routing and GDS | no violations | rounds s17f, s17g and s17j: 0 router violations; `routing`, `lvs` and `drc` pass | `signoff run`, rounds s17f, s17g and s17j |
| IR drop, `rru_top` | 2.5% | round s17j: 1.24% VDD, 1.17% VSS (round s17g: 1.24%, 1.17%), with each partition at the 37.12 mW of its own run (round s17e, which found no partition run to read: 0.78%, 0.99%) | `signoff run`, rounds s17g and s17j |
| Port buffers and slew, `rru_top` | every port buffered, 0.32 ns | every port but the 4,128 PHY data ports buffered (the partition buffers those; tool row, still counted under sign-off 1.6d on round s17j); slew up to 0.667 ns on 24 pins at SS, 16 of them the inputs of u_link7's ring_out port buffers north of the partition (round s17j; round s17g: 0.662 ns on 13 pins), open; round s17k: u_link7 drives its ring_out ports itself, as the partitions drive their PHY ports, and the slew left is 0.343 ns on 8 pins of one window net, open (own floorplan check: every other port meets buffers alone, 0 misses) | `signoff run`, rounds s17g and s17j; `make check-floorplan-rru_top`, run s9 and rounds s17j and s17k |
| Flat timing across levels | met | round s17j with eight copies of run p5, func: setup -0.017 ns at SS, hold -0.009 ns at FF and -0.033 ns at SS (seven ring_clk endpoints in the top's ring node), every register timed; shift not finished on round s17j (round s17g: setup met, hold -0.007 ns at FF); open; round s17k, func: setup -0.016 ns at SS, hold -0.002 ns at FF and -0.035 ns at SS on the same ring_clk endpoints, shift not run | `make flat-timing`, rounds s17g, s17j and s17k |

The recorded partition run is run q3 on the RTL of ab163e2: `make
layout-rru_link` from an empty build folder, whose first sign-off failed
on slew alone, the ECO round run again with the slew plan of commit
092465f, and one `signoff run --record`, `SIGNOFF PASS`
(runs/2026-12-30-link-q3.rst). Its views are the ones that the top is to
read. Run q1 on the RTL of da325ac was recorded the same way, and its
views are the ones that the top's runs t1 and t2 read
(runs/2026-12-28-mends.rst). On the earlier RTL, run p6 was recorded
the same way, and run p5 reached its layout by the flow and two ECO
rounds (eco4 and eco5), whose views the top's rounds s17e to s17k read
(runs/2026-12-26-rru_link-pass5.rst).

The top's full runs on runs s9 and s10 took about 90 minutes each (run
s7's took about 4.5 hours, most of it in the timing audit); run s10's
figures are in `runs/signoff.csv`, and both runs' checks in
runs/2026-12-25-rru_top-pass4.rst.

Open items are listed in `signoff/pending`. The model checks (`make model`)
pass: four runs of the two Murphi models, each under five minutes.

## Building

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog (for the four-state reset
simulation) and, for `make model`, the Debian package `rumur`.

The project's own scripts in `scripts/` cover only what `signoff` does not
measure: clock insertion, skew and offsets, hold-buffer and SLVT shares,
utilization, channels and M6 bands, flat timing across the hierarchy, scan
shift and the four-state reset simulation. Each has a self-test that feeds
it a spoiled input (`make selftest sim-selftest`).

| Command | What it does |
|---|---|
| `make ci` | the test command: benches, coverage and mutants of both levels under `signoff`, the partition's flow through global placement with its floorplan check, and `signoff run --early` at both levels |
| `make model` | model-checks the link retry protocol and the tag pipeline (Murphi, outside CI) |
| `make place-rru_link`, `make place-rru_top` | synthesis, scan, floorplan, power grid and placement of one level |
| `make layout-rru_link`, `make layout-rru_top` | each level to GDS through its ECO round (`flow/<level>/eco.tcl`) on the sign-off command's extraction, the top then through its closing round (`flow/rru_top/eco_close.tcl`, variant `close`); the partition's views for the top |
| `make signoff` | both levels to GDS, the `signoff` runs and the project's own checks |
| `make views` | the hand-off views of both routed levels into `build/views/` (below) |
| `make pictures` | the layout pictures `runs/<level>-route.png` from the routed databases |
| `make power-sources` | copies the bump points that the top's grid script writes into `signoff/rru_top.toml` (generated block); `make signoff` compares them first |
| `make clock-offsets-rru_link`, `make clock-offsets-rru_top`, `make cells-table` | the tables of deliberate clock offsets and of hold-buffer area and SLVT share, from the final databases (`TABLE_DIR` names their folder) |
| `make own-checks` | the project's own checks on the built levels (clock tree, cells, floorplan, flat timing, scan shift, reset simulation) and their self-tests |

CI runs `.ci/run`, which installs what is missing and runs `make ci` with the two levels' benches and the flows side by side (`make -j4`). On a clean clone with an empty home folder it took 14 minutes (commit 2aff2ee; 16 minutes on commit a1b2049), and 68 minutes on commit cefdda3, run beside an ECO round at fourteen threads.

## Hand-off views

`make views` writes the views of both levels into `build/views/<level>/`
from the routed databases of the variants `VIEWS_LINK_VARIANT` and
`VIEWS_TOP_VARIANT` (`eco` and `close`, the variants that `make signoff`
builds).
The sign-off command's extraction (`signoff run ... --only parasitics`)
gives the SPEF, and its export of the database is the source of the
netlist, the LEF, the timing models and the SDC. A view that cannot be
written fails the target. The views are not committed.

| View | Files |
|---|---|
| Layout | `<level>.gds` |
| Abstract, M6 bands open in the partition's | `<level>.lef` |
| Timing models at SS, TT and FF, one corner a session | `<level>_slow.lib`, `<level>_typ.lib`, `<level>_fast.lib` |
| Final netlist | `<level>.v` |
| Parasitics at SS, TT and FF | `<level>_slow.spef`, `<level>_typ.spef`, `<level>_fast.spef` |
| Constraints of each mode | `<level>_func.sdc`, `<level>_shift.sdc` |

The views were last written from run p5 and round s17g (`make
views-rru_top VIEWS_LINK_VARIANT=p5 VIEWS_TOP_VARIANT=s17g
VIEWS_THREADS=4`, both levels, 22 files in 59 minutes). Round s17g is not
signed off, so its views stand for the present top, not for a release. The release runs the target on
the variants of its own sign-off run. The pins, clocks, budgets,
resets, scan chains, supplies and macros that integration needs are in
doc/integration.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | benches of both levels, far-end and reference models |
| `model/` | Murphi models of the protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl scripts per level |
| `scripts/` | project checks that `signoff` does not make |
| `signoff/` | sign-off configuration, locked limits and open items |
| `designs/` | design descriptions for `signoff` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test cases written from model counterexamples |
