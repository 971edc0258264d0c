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

The picture shows the routed top from its GDS (run s7): eight partitions
along the south edge and their slices of top logic above them, with the
ordering window in the middle.

The partition `rru_link` is **signed off**: `signoff run` on run s5g ended
`SIGNOFF PASS` in both modes (28 checks, recorded in `runs/signoff.csv`).
The design as a whole is **not signed off**. The top `rru_top` is routed
to GDS without router violations (run s7), and its sign-off run fails
setup and hold at 1.0 GHz (the top's clock tree is not yet built to the
plan), port buffering, slew on the ordering window and IR drop; these and
the top's cell count and mutant score are listed in `signoff/pending` with
their causes.

The RTL is frozen at commit 32a087b for this pass (doc/spec.rst, section
1.4). Later RTL changes need a reason from a report, a review or a failing
test, named in the commit.

## Targets and results

The table gives each target of the requirements against the latest
measured figure, with the run or check that gave it. Runs s5 to s5g (s5g is the partition's reference, s7 the top's) are
described in runs/2026-12-25-rru_link-pass2.rst,
runs/2026-12-25-rru_link-pass3.rst (s5g), runs/2026-12-25-rru_top-pass1.rst
and runs/2026-12-25-rru_top-pass2.rst (s6, s7). Partition figures come from RTL commit
49b8264, which equals the frozen RTL for the partition.

| Target | Requirement | Measured | Run or check |
|---|---|---|---|
| Line rate, `link_flits_per_cycle` | at least 1.98 | 1.9968 (partition bench), 1.988 (top bench) | `signoff --only bench`, commit 1d13a84 |
| Replay latency, `replay_latency_cycles` | at most 7 | 6 | both benches, commit 1d13a84 |
| Full-buffer replay, `replay_span_cycles` | at most 256 | 256 | both benches, commit 1d13a84 |
| Benches | all runs pass | partition 12 of 12, top 10 of 10 | commit 1d13a84 |
| Coverage, partition | 90% of lines and branches | 98.9% lines, 98.7% branches | `signoff`, run s5 |
| Mutants, partition | 85% (control 70%) | 90% (95%) | `signoff`, run s5 |
| core_clk setup at SS, `rru_link`, signed off | met | +0.002 ns at SS | `signoff run`, run s5g |
| Hold, `rru_link`, signed off | met | +0.005 ns at FF, met at SS, TT and FF in both modes | `signoff run`, run s5g |
| Other sign-off checks, `rru_link` | pass | all 28 checks pass, `SIGNOFF PASS` | `signoff run --record`, run s5g |
| IR drop, `rru_link` | 0.5% | 0.42% (own M6 supply pins as sources) | `signoff run`, run s5g |
| Hold buffers, `rru_link` | under 8% of cell area | 4.36% | `make check-cells-rru_link`, run s5g |
| SLVT share, `rru_link` | at most 32% of cells | 17.7% | `make check-cells-rru_link`, run s5g |
| core_clk skew, `rru_link` | at most 80 ps | 75.4 ps SS, 49.2 ps FF | `make check-clock-rru_link`, run s5g |
| core_clk insertion, `rru_link` | 350 ps | 391.7 ps at SS, open | `make check-clock-rru_link`, run s5g |
| Retry bank clock offsets | at most 60 ps, listed | 20.2 and 17.8 ps early at SS | `make check-clock-rru_link`, run s5g |
| Partition utilization and outline | 54% at the floorplan | 54% sizing, 62.7% routed, 87.277 x 172.554 um | `signoff`, run s5g |
| Scan chains, partition | every chain shifts | 4 chains pass at gate level | `make scan-shift-rru_link`, run s5g |
| Reset, four-state | no control output X | pass, partition; pass, top (placed netlist of run s5) | `make reset-sim-*` |
| Benches, top, against mutants | 85% (control 70%) | 80% (75%), open | `signoff --only mutants`, strengthened top bench |
| core_clk setup at SS, placed, `rru_top` | within 50 ps | -0.061 ns (run s7), -0.039 ns (run s6), open | flow, runs s6 and s7 |
| core_clk setup and hold, `rru_top`, signed off | met | setup -0.376 ns at SS, hold -0.132 ns at SS and -0.067 ns at FF, open | `signoff run`, run s7 |
| core_clk insertion and skew, `rru_top` | 595 ps, 100 ps across levels, 15 ps at each boundary | 975 ps, 251 ps, 47 to 112 ps, open | `make check-clock-rru_top`, run s7 |
| Hold buffers, SLVT share, `rru_top` | under 10% of area, at most 32% | 7.18%, 12.56% | `make check-cells-rru_top`, run s7 |
| Cells, `rru_top` | sign-off bound 51,000 | 62,394 by the sign-off count (69,161 synthesized), open | `signoff run`, run s7 |
| Channels at the top | at most 10 um | 8.63 um; link 0 0.108 um off the west core edge, open | `make check-floorplan-rru_top`, run s7 |
| Top routing and GDS | no violations | 0 router violations; `routing`, `lvs` and `drc` pass | `signoff run`, run s7 |
| IR drop, `rru_top` | 2.5% | 9.63% VDD, 5.32% VSS, open | `signoff run`, run s7 |
| Port buffers and slew, `rru_top` | every port buffered, 0.32 ns | 6,265 ports unbuffered; up to 0.536 ns on 81 to 102 pins, open | `signoff run`, run s7 |
| Flat timing across levels | met | not run on final data | -- |

The recorded partition run (run s5g) ended `SIGNOFF PASS`. The reference
was reached by three ECO rounds (s5e and s5f with the earlier script on the
flow's extraction, s5g with the present one on the sign-off extraction);
`make layout-rru_link` runs one round of the present script on a fresh
routed database, and that path has not been run end to end.

The top's full run on run s7 (started with `--record`) had not ended when
this pass closed: its clocks, sdc, constrained and exceptions checks were
still running after 75 minutes, so it wrote no verdict and no row of
`runs/signoff.csv`. Its other checks are given above and in
runs/2026-12-25-rru_top-pass2.rst. Its verdict cannot be better than
`SIGNOFF FAIL`: crossings failed because the raw resets into the partitions
were not listed, which the settings now do (a run of that check alone
passes), and electrical and IR fail as listed above.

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
| `make ci` | the test command: benches under `signoff`, the partition's flow through global placement with its floorplan check, and `signoff run --early` at both levels |
| `make model` | model-checks the link retry protocol and the tag pipeline (Murphi, outside CI) |
| `make place-rru_link`, `make place-rru_top` | synthesis, scan, floorplan, power grid and placement of one level |
| `make layout-rru_link`, `make layout-rru_top` | each level to GDS; the partition through its ECO round and views |
| `make signoff` | both levels to GDS, the `signoff` runs and the project's own checks |
| `make power-sources` | copies the bump points that the top's grid script writes into `signoff/rru_top.toml` (generated block); `make signoff` compares them first |
| `make own-checks` | the project's own checks on the built levels (clock tree, cells, floorplan, flat timing, scan shift, reset simulation) and their self-tests |

CI runs `.ci/run`, which installs what is missing and runs `make ci`.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test cases written from model counterexamples |
