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

The picture shows the routed top of run s17, drawn from its database by
`make pictures`: the eight partitions along the south edge, each slice's
tag and header banks and logic above them, the ordering window (`u_window`)
in the middle and the core_clk trunk in red. The partition of run p5 (round eco5) is in
runs/rru_link-route.png.

The design is **not signed off**: the partition is, the top is not, and
release 1.0 has not been made. The partition `rru_link` is signed off on
its 2:1 outline, and in one pass of make: `make layout-rru_link` from an
empty build folder (flow of commit 89b0e38, RTL of commit 49b8264, one
ECO round, 160 minutes at four threads) and one `signoff run --record`
on its database ended `SIGNOFF PASS` in both modes (28 checks, recorded
in `runs/signoff.csv`): setup +0.006 ns, hold +0.006 ns, on a die of
86.94 x 173.88 um (run p6, runs/2026-12-26-rru_link-pass5.rst, section 7).
The partition's views and the top's runs use run p5 (round eco5), the
same flow reached by hand in two rounds, which also ended `SIGNOFF PASS`
(setup +0.023 ns, core_clk insertion 260.3 ps and skew 54.6 ps at SS).
`make signoff` from a clean checkout, which takes the top through its ECO
round as well, has not been run.

The top `rru_top` was routed to GDS without router violations in runs s7,
s9, s10, s11, s15 and s17. Run s17 (runs/2026-12-26-rru_top-pass8.rst) is
the first top on run p5's partition abstract: the present RTL (commit
858963a), the rebuilt clock network with the register tree trimmed on the
global routes, no overflow, and 0 violations after 81 minutes of detailed
routing at fourteen threads. It has had no ECO round. The recorded full sign-off run is run s10's
(`SIGNOFF OPEN`, 24 checks pass, every failing item on the pending list).
Run s15 (runs/2026-12-26-rru_top-pass7.rst) is the present RTL (commit
858963a, window query in three cycles) on the rebuilt clock network and
the signed-off partition of run p5: each bank has a clock buffer of its
own on its drivers' branch, and the clock and reset rules no longer use
the double width that the layers do not allow (runs s13 and p4 had stood
at thousands of Rect Only violations). It routed without violations in
66 minutes. Its sign-off subset (placement, parasitics, slack,
electrical) reads setup -0.151 ns and hold -0.079 ns; the clock check
reads the top registers at 604.9 ps (run s11: 774.2 ps), the partition
pins at 266 to 290 ps (run s11: 386 to 400 ps) and skew across levels at
181.3 ps at SS. It has no ECO round and no full sign-off. Run s15 was later found to
hold run s5g's partition abstract in its databases (the synthesis
database had been written before run p5's LEF existed, and the floorplan
step does not read the LEF again), so its wires and supply vias meet run
s5g's pins and its figures stand for no top on run p5; the floorplan now
stops on such a database (runs/2026-12-26-rru_top-pass8.rst). The top's
synthesized netlist passes the size check under the corrected planned
size. The open items are listed in `signoff/pending` with their causes.

The RTL changes since the first full pass (commit 32a087b) are given with
their reasons in doc/spec.rst, section 1.4. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit.

## Targets and results

The table gives each target of the requirements against the latest
measured figure, with the run or check that gave it. Runs s5 to s12 (s5g is the partition's reference; s10 carries the top's recorded full sign-off run and is its latest routed run; s11 and s12 are laid out from the later RTL) are
described in runs/2026-12-25-rru_link-pass2.rst,
runs/2026-12-25-rru_link-pass3.rst (s5g), runs/2026-12-26-rru_link-pass4.rst (p4), runs/2026-12-26-rru_link-pass5.rst (p5), runs/2026-12-26-rru_top-pass7.rst (s14 to s16), runs/2026-12-25-rru_top-pass1.rst
runs/2026-12-25-rru_top-pass2.rst (s6, s7), runs/2026-12-25-rru_top-pass3.rst (s7's sign-off, s8, s9) and runs/2026-12-25-rru_top-pass4.rst (s9's sign-off, s10, the ECO round) and runs/2026-12-25-rru_top-pass5.rst (the retrain fault, s10f, s11, s12) and runs/2026-12-26-rru_top-pass6.rst (the clock structure, s13); the benches' open points, replay checks and test time are in runs/2026-12-26-bench-pass6.rst. Partition figures come from RTL commit
49b8264, which equals the frozen RTL for the partition.

| Target | Requirement | Measured | Run or check |
|---|---|---|---|
| Line rate, `link_flits_per_cycle` | at least 1.98 | 1.9968 (partition bench), 1.988 (top bench) | `signoff --only bench`, commits 1d13a84 and 858963a |
| Replay latency, `replay_latency_cycles` | at most 7 | 6, from E0 to the FIFO write of the first replayed word; a run fails above 7 | both benches, `+test=replay` and `+test=full`, commits f086c4b and c59e445 |
| Full-buffer replay, `replay_span_cycles` | at most 256 | 256; a run fails above 256 | both benches, commits f086c4b and c59e445 |
| Benches | all runs pass | partition 12 of 12, top 12 of 12 (32 items; the top's twelve runs take 14.38 s and 113,134 ns simulated, against 18.41 s and 124,954 ns before, within the 15 s budget) | `signoff --only bench`, commit 02efeb1 |
| Coverage, partition | 90% of lines and branches | 98.9% lines, 98.7% branches | `signoff`, run s5 |
| Mutants, partition | 85% (control 70%) | 90% (95%) | `signoff`, run s5 |
| core_clk setup at SS, `rru_link`, signed off | met | +0.006 ns at SS from one pass of `make layout-rru_link` (run p6); +0.023 ns after two rounds (run p5, eco5) | `signoff run --record`, runs p6 and p5 |
| Hold, `rru_link`, signed off | met | +0.006 ns at FF, met at SS, TT and FF in both modes | `signoff run`, run p5 (eco5) |
| Other sign-off checks, `rru_link` | pass | all 28 checks pass, `SIGNOFF PASS`, in runs p6 and p5 | `signoff run --record`, run p6 (`make layout-rru_link`, commit 89b0e38); run p5 (eco5) |
| IR drop, `rru_link` | 0.5% | 0.43% VDD, 0.43% VSS (own M6 supply pins as sources) | `signoff run`, run p5 (eco5) |
| Hold buffers, `rru_link` | under 8% of cell area | 3.75% | `make check-cells-rru_link`, run p5 (eco5) |
| SLVT share, `rru_link` | at most 32% of cells | 18.37% | `make check-cells-rru_link`, run p5 (eco5) |
| core_clk skew, `rru_link` | at most 80 ps | 54.6 ps SS, 32.7 ps FF | `make check-clock-rru_link`, run p5 (eco5) |
| core_clk insertion, `rru_link` | 350 ps | 260.3 ps at SS, 152.9 ps at FF | `make check-clock-rru_link`, run p5 (eco5) |
| Retry bank clock offsets | at most 60 ps, listed | 47.3 and 56.0 ps early at SS, input setup +22.6 and +33.0 ps at SS, hold +30.6 and +41.8 ps at FF | `make check-clock-rru_link`, run p5 (eco5) |
| Partition utilization and outline | 54% at the floorplan, twice as tall as wide | 53.95% at the floorplan, 86.94 x 173.88 um, exactly 2:1, 15,117 um2 | `make check-floorplan-rru_link`, run p4 (same outline script); `signoff run`, run p5 (eco5) |
| Deliberate clock offsets | at most 60 ps, listed | retry banks 47.3 and 56.0 ps early at SS, 23.3 and 31.6 ps at FF (run p5, runs/rru_link_clock_offsets.rst); top banks -40.6 to +63.0 ps at SS, slice 7's header bank over the bound, header bank inputs missing setup by up to 112.0 ps (run s17, runs/rru_top_clock_offsets.rst, before its ECO round), open | `make clock-offsets-rru_link`, run p5 (eco5); `make clock-offsets-rru_top`, run s17 |
| Scan chains, partition | every chain shifts | 4 chains pass at gate level | `make scan-shift-rru_link`, run p5 (eco5) |
| Scan chains, top | every chain shifts | 34 chains (top and eight partition copies) pass at gate level | `make scan-shift-rru_top`, runs s7 and s10 |
| Reset, four-state | no control output X | pass, partition (run p5); pass, top (synthesized netlists of run s10: 25 control outputs known within 7.33 ns) | `make reset-sim-*` |
| Gate simulation, `rru_top` | the bench passes on both netlists | pass on the synthesized and final netlists of run s11 (RTL of bf6d163, with the ingress retrain fix); runs s9 and s10 (RTL of a87b627) failed the retrain run at `+seed=3` | `signoff --only gatesim`, run s11; `signoff run`, runs s9 and s10 |
| Benches, top, against mutants | 85% (control 70%) | 90% (95%) on the RTL of 858963a (bf6d163: 86.7%, 90%), the same on the benches of commit 02efeb1; the check takes 1,390 s at three jobs (1,461 s before) | `signoff --only mutants`, commits 858963a and 02efeb1 |
| core_clk setup at SS, placed, `rru_top` | within 50 ps | run s12 (RTL of 858963a, window query in three cycles): -0.014 ns (run s11, two-cycle query: -0.106 ns) | `make timing-rru_top`, runs s11 and s12 |
| core_clk setup and hold, `rru_top`, signed off | met | run s17 (run p5's abstract, no ECO round): setup -0.112 ns at SS, output setup -0.028 ns, hold -0.004 ns at SS and -0.038 ns at FF on 1,152 endpoints (run s15: -0.151, -0.037, -0.040, -0.079), open | `signoff --only slack`, runs s17 and s15 |
| core_clk insertion and skew, `rru_top` | 595 ps, 100 ps across levels, 15 ps at each boundary | run s17 routed: top registers at 535.0 ps SS (met), partition pins 245.8 to 277.6 ps (plan 245 ps), skew across levels 108.9 ps SS and 87.5 ps FF (met), boundary skew 17.7 to 41.5 ps at FF; run s15: 604.9 ps, 181.3 ps, 143.7 ps, 70.5 to 98.3 ps, open | `make check-clock-rru_top`, runs s17 and s15 |
| Clock checks, `rru_top` | port registers within 50 ps of the mean, clock slew 60 ps | run s10: 59.4 ps at SS (pass at TT and FF), 138.3 ps at TT on 148 window registers (run s9: 119.1 ps, 173.1 ps), open | `signoff run`, runs s9 and s10 |
| Hold buffers, SLVT share, `rru_top` | under 10% of area, at most 32% | run s17 routed: 4.97%, 13.95% (run s15: 4.99%, 14.42%) | `make check-cells-rru_top`, runs s17 and s15 |
| Cells, `rru_top` | at most 1.5 times the planned 67,000 (specification, section 1.4) | 73,790 synthesized on the RTL of 858963a, pass | `signoff --only size`, run s13 |
| Channels at the top | at most 10 um | 8.63 um, link 0 on the west core edge | `make check-floorplan-rru_top`, run s9 |
| Top routing and GDS | no violations | 0 router violations in runs s7, s9, s10, s11 and s15; `routing`, `lvs` and `drc` pass on runs s7 and s9 | `signoff run`, runs s7 and s9; flow, runs s10, s11 and s15 |
| IR drop, `rru_top` | 2.5% | 1.27% VDD, 1.21% VSS (run s7: 9.63%, 5.32%) | `signoff --only ir`, run s9 |
| Port buffers and slew, `rru_top` | every port buffered, 0.32 ns | every port but the 4,128 PHY data ports buffered (the partition buffers those; tool row, tried again under sign-off 1.6d on run s15, still counted); slew up to 0.345 ns on 2 pins at SS and 25 at FF (run s15), open | `signoff --only electrical`, run s15; `make check-floorplan-rru_top`, run s9 |
| Flat timing across levels | met | run s11, func: setup -0.226 ns at SS, hold -0.014 ns at SS and -0.044 ns at FF; shift: setup met, the same hold misses, every register timed; raw resets up to 226.4 ps over their 500 ps bound into u_link4 to u_link7 (run s10: -0.281, -0.039, -0.027), open | `make flat-timing`, runs s10 and s11 |

The recorded partition run is run p6: `make layout-rru_link` from an
empty build folder and one `signoff run --record`, `SIGNOFF PASS`. Run p5
reached the same layout by the flow and two ECO rounds (eco4 and eco5);
its views are the ones that the top's runs read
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
| `make layout-rru_link`, `make layout-rru_top` | each level to GDS through its ECO round (`flow/<level>/eco.tcl`); the partition's views for the top |
| `make signoff` | both levels to GDS, the `signoff` runs and the project's own checks |
| `make views` | the hand-off views of both routed levels into `build/views/` (below) |
| `make pictures` | the layout pictures `runs/<level>-route.png` from the routed databases |
| `make power-sources` | copies the bump points that the top's grid script writes into `signoff/rru_top.toml` (generated block); `make signoff` compares them first |
| `make clock-offsets-rru_link`, `make clock-offsets-rru_top`, `make cells-table` | the tables of deliberate clock offsets and of hold-buffer area and SLVT share, from the final databases (`TABLE_DIR` names their folder) |
| `make own-checks` | the project's own checks on the built levels (clock tree, cells, floorplan, flat timing, scan shift, reset simulation) and their self-tests |

CI runs `.ci/run`, which installs what is missing and runs `make ci` with the two levels' benches and the flows side by side (`make -j4`). On a clean clone with an empty home folder it took 20 minutes (commit 6403729; 25 minutes with the benches one after the other before).

## Hand-off views

`make views` writes the views of both levels into `build/views/<level>/`
from the routed databases of the variants `VIEWS_LINK_VARIANT` and
`VIEWS_TOP_VARIANT` (both `eco`, the variant that `make signoff` builds).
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

The partition's views were last written from run p5 (`make views-rru_link
VIEWS_LINK_VARIANT=p5`, 11 files in about 7 minutes on two threads). The
top's were last written from run s11 on run s5g's partition (`make views
VIEWS_LINK_VARIANT=s5g VIEWS_TOP_VARIANT=s11`, 43 minutes on two threads)
and have not been written from run s17. The release runs the target on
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
