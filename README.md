# Meersburg-RRU

Meersburg-RRU is the link retry and ordering recovery unit of a memory-cube
host controller. It joins eight 16-lane, 12.5 Gb/s cube links to eight
upstream port pairs of the processor fabric, checks and regenerates the
CRC of every flit, replays lost packets from a 512-flit retry buffer per
link, rebuilds tag state when a link retrains and holds later requests
behind a 32-entry posted-write ordering window. It is built in ASAP7 at a
1.0 GHz core clock as a link partition `rru_link`, hardened once and placed
eight times, and a top level `rru_top`.

![rru_top placement](runs/rru_top-place.png)

The picture shows the placed top: eight partitions along the south edge and
their slices of top logic above them.

The design is **not signed off**. This revision routes the partition to
GDS with its abstract and timing views and places the top; the top's clock
tree and routing and the full sign-off runs are still open.

## Targets and results

The table gives each target of the requirements against the latest
measured figure, with the run or check that gave it.

| Target | Requirement | Measured | Run or check |
|---|---|---|---|
| Line rate, `link_flits_per_cycle` | at least 1.98 | 1.9968 (partition bench), 1.988 (top bench, failing run) | `signoff --only bench`, commit f0dde47 |
| Replay latency, `replay_latency_cycles` | at most 7 | 6 | partition and top benches, commit f0dde47 |
| Full-buffer replay, `replay_span_cycles` | at most 256 | 256 | partition and top benches, commit f0dde47 |
| core_clk setup at SS, placed, `rru_link` | within 50 ps of 1.0 ns | WNS +0.064 ns | runs/2026-12-24-rru_link-place.rst, run 2 |
| core_clk setup at SS, routed, `rru_link` | met | WNS +0.003 ns extracted, hold +0.008 ns at FF (flow's own report) | runs/2026-12-24-rru_link-route.rst |
| Routing, `rru_link` | no overflow, no violation | 0 overflow, 0 router violations, M6 bands free | runs/2026-12-24-rru_link-route.rst |
| Hold buffers, `rru_link` | under 8% of cell area | 8.52%, open | runs/2026-12-24-rru_link-route.rst |
| core_clk insertion and skew, `rru_link` | 350 ps, 80 ps | 356 ps, 137 ps spread, open | runs/2026-12-24-rru_link-cts.rst |
| core_clk setup at SS, placed, `rru_top` | within 50 ps of 1.0 ns | WNS -0.291 ns, open | runs/2026-12-24-rru_top-place.rst, run 2 |
| rx_clk and tx_clk setup at SS, placed | within 64 ps of 1.28 ns | +0.160 / +0.321 ns (partition) | runs/2026-12-24-rru_link-place.rst, run 2 |
| Partition utilization | 54% at the floorplan | 54% sizing, 60.3% placed, 86.2 x 170.4 um | runs/2026-12-24-rru_link-place.rst |
| Channels at the top | at most 10 um | 8.9 um | runs/2026-12-24-rru_top-place.rst |
| SLVT share | at most 32% of cells | 18.0% partition, 8.5% top, at placement | same records |
| Cells, `rru_link` | about 24,000 planned | 29,476 | first synthesis, doc/spec.rst section 1.4 |
| Cells, `rru_top` | sign-off bound 51,000 | 72,978, open | flow synthesis of the reworked top |
| Early sign-off (sdc, constrained, exceptions) | pass | PARTIAL with all judged items passing, both levels | `make early` |
| Top clock tree, IR drop, DRC, LVS, full sign-off | requirements | not run | -- |

Open items are listed in `signoff/pending`. The model checks (`make model`)
pass: four runs of the two Murphi models, each under five minutes.

## Building

The project needs these installed tools: `signoff` (the sign-off command,
which judges every check; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with `read_slang`, Verilator and, for `make model`, the Debian package
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: benches under `signoff`, the partition's flow through global placement with its floorplan check, and `signoff run --early` at both levels |
| `make model` | model-checks the link retry protocol and the tag pipeline (Murphi, outside CI) |
| `make place-rru_link`, `make place-rru_top` | synthesis, scan, floorplan, power grid and placement of one level |
| `make signoff` | the full sign-off run of both levels |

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
