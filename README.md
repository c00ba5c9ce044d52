# Lanner-D2D

Lanner-D2D is the die-to-die store bridge of a chiplet server processor. It
takes 64-byte stores from its mesh stop, cuts each into a header and four
data flits, and sends them over two 20-lane PHY modules to the far die, where
the same design releases them to the mesh whole and in order. It is one flat
block in ASAP7 at 1.0625 GHz with about 50,000 placed cells planned and 20
two-port register files, built from hand-written Verilog with the team's own
Tcl flow driven by make.

![Layout](runs/layout.png)

The picture shows the final database of the fourth full pass, drawn by
`make picture-final` with routing, supply nets and fill hidden. The
register files are green, in one row across the north half and two rows at
the west, the logic cells grey, the pins marked on the north, south and
west edges, and the notch is the empty south-east corner. The routed
picture is `runs/final.png`.

## Status

**Not signed off.** The latest whole `make signoff` ran from a clean clone
of commit `145f287` (RTL hash 15312ccad0c9), fast-forwarded to `fb112a8`
during routing with changes to the bench, the view scripts and documents
only (runs/route_fourth.rst). Its verdict was `SIGNOFF FAIL` with 26 checks
passing and two failing: `slack` and `clocks`. The receive write path that
failed setup in every earlier pass now meets (44.1 ps into the new bank
write registers at SS). What remains is listed under Closed and open, each
with its figure in `signoff/pending`.

The flow figures below come from that run. Later commits change what that
run could not yet show: the skid register's load no longer waits for
`mesh_out_ready` (`cae01c7`), the transmit launch structure of
runs/tx_window2.rst, and the ECO that routes only the nets it changed
(runs/eco_incremental.rst). The skid change has run in the bench only,
the transmit launch up to a route of the south band, and the ECO in a dry
run; since the RTL changed, the next `make` runs again from synthesis. The
bench figures are the same on this commit's bench.
`make ci` passed (8 of 8) on a clean clone of commit `9a38f23` in 25
minutes with the ECO's detailed route of the fourth pass beside it; later
commits change documents and records only.

The targets are listed below against the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transmit rate | 2.5 link cycles per store or less | 2.500 | bench `+test=workload` |
| Receive rate | 2.5 link cycles per store or less | 2.499 | bench `+test=workload` |
| Release latency | 11.353 ns or less | 11.349 ns (worst of 400); the bank write registers spend the spare cycle | bench `+test=latency` |
| Setup, all modes, SS | met | core_clk -15.6 ps (103 endpoints, mesh ready to the egress and skid registers) | sign-off `slack`, route_fourth |
| Hold, all modes, SS and FF | met | func FF -0.4 ps (1 endpoint); shift -5.5 to -7.0 ps on module B receive inputs | sign-off `slack`, route_fourth |
| Transmit window | met at SS, TT, FF | setup -17.1 ps SS, -9.1 TT, -4.6 FF; hold -8.9 ps SS (flow before runs/tx_window2.rst) | sign-off `slack`, route_fourth |
| Transmit outputs against forwarded clock | +/-50 ps | -26.4 ps worst at SS, -23.4 ps at FF | doc/lane_offsets.rst, route_fourth |
| Receive per-lane offset | +/-150 ps | -117.6 ps worst at SS, -73.1 ps at FF | doc/lane_offsets.rst, route_fourth |
| Clock insertion | 350 ps | core_clk 312.6 ps at SS; rx_fclk_a 211.3, rx_fclk_b 179.7, tx_clk 139.5 | `make own-checks`, route_fourth |
| Clock skew | 80 ps (core_clk with macros, each rx_fclk) | core_clk 84.4 ps, rx_fclk_a 91.1 ps, rx_fclk_b 60.6 ps at SS | same |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | 82.0 ps on one receive FIFO leaf of module B (60 pins) | sign-off `clocks`, route_fourth |
| Utilization over the L-shaped core | 53% at start | 54.2% at floorplan (fixed outline), 61.2% placed, 66.6% final | route_fourth |
| Die area | 26,902 um2 or less | 26,902 um2 (200.88 x 133.92 um, notch 66.96 x 54.00 um) | sign-off `goals`, route_fourth |
| Placed cells | about 50,000 | 43,621 at synthesis, 47,186 placed before the tree, 63,507 logic cells final, of them 12,020 hold buffers | route_fourth |
| SLVT share | 32% or less | 2.4% (1,549 of 63,507) | `make own-checks`, route_fourth |
| Global route overflow | none | 0 | route_fourth |
| DRC after detailed route | none | 0 after the route and after the ECO's route; sign-off `routing` and `drc` pass | route_fourth |
| LVS | clean | pass | sign-off `lvs`, route_fourth |
| Static IR drop | 3% per rail | VDD 1.50%, VSS 1.49% | sign-off `ir`, route_fourth |
| Power (TT, workload) | estimate | 171.5 mW, register files from their typical-only views | sign-off `power`, route_fourth |
| Scan | 16 chains, shift through every chain | 16 chains, 13,448 elements, pass on the final netlist | `make scan-shift`, route_fourth |
| No unknown control output after reset | pass | pass on the final netlist | `make x-reset`, route_fourth |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 98.7% branches; 27 of 30, 19 of 20 | sign-off, route_fourth |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, `slack` and `clocks` fail | `make signoff`, route_fourth |

The planned size stays about 50,000 placed cells (design specification
9.1). The sign-off configuration's limit of 100,000 cells is a ceiling on
synthesis growth. The final count is above the plan mainly through hold
buffers (12,020), which the tree stage's repair of the scan shift paths and
the ECO's 7 ps hold margin insert.

## Closed and open

Closed: the interface and design specifications, the review table (R1 to
R21, the last four for the receive write path), the RTL of every unit at
full size (`TX_FIFO_DEPTH` 10, `RX_FIFO_DEPTH` 8), the self-checking
testbench with the far-die reference model (twelve runs, with pin checks of
the module STOP and rejoin and of the reset release), the Murphi models
with the bank write register stage, constraints for the func and shift
modes, the flow from synthesis to GDS with scan chains and the planned
clock trees, the fixed outline of the locked die area, the hand-off views
(`make views`: LEF, Liberty at SS, TT and FF, netlists with and without
supplies, SPEF, SDC per mode, and the Liberty compared with the block's own
timing, runs/views_check.rst), the integration notes (doc/integration.rst),
the crossing entries of the sign-off configuration, and the project's own
checks. Routing, DRC, LVS, the power grid, IR drop, the lane offsets,
clock insertion, scan shift and X after reset meet their targets on the
final design.

Open, each with its figure in `signoff/pending`:

- Setup at SS from `mesh_out_ready` (380 ps input budget) to the egress
  and skid registers. The skid no longer uses it from `cae01c7`; the
  egress select still does, and the ECO's hold margin put a 20 ps hold
  buffer on that input.
- The transmit window at SS, TT and FF. The run had the two shared launch
  leaves; the eight leaves, inverters at the pins and trims of
  runs/tx_window2.rst read +6.2 ps or more at SS on band-routed parasitics
  and are not yet fully routed.
- Hold: one func path at FF (-0.4 ps) and module B's receive inputs in
  shift mode, whose pin-timed capture flops get no hold delay ahead of them.
- Clock skew (core_clk with macros 84.4 ps, rx_fclk_a 91.1 ps) and the
  clock pin slew of one receive FIFO leaf (82.0 ps at TT), which moved from
  the tree stage's estimate when the clock nets were routed.
- The ECO that routes only its changed nets has not run a detailed route to
  its end; the run used the full reroute.
- The Liberty's comparison with the block's own timing reads 2.2 ps on one
  arc, over its 2.0 ps tolerance.

Noticed and left: after a module rejoins, its launch side starts with one
FIFO entry visible (`tx_started` is not cleared by a STOP). The bench's
rejoin passes, and the risk of a one-cycle gap after a late synchronizer
resolution is listed in runs/mutants.rst.

## Use

The tools are those of the machine: Yosys, OpenROAD, Verilator, Icarus
Verilog, rumur (for `make model`, installed from Debian) and the sign-off
command `signoff`, which is the project's sign-off and is needed to judge
anything. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: unit benches, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, the floorplan check and `signoff run --early` |
| `make bench` | the top-level testbench through `signoff run --only design,bench` |
| `make place` | synthesis, floorplan, scan, power grid, placement (`build/flow/`) |
| `make tree`, `make cts` | the planned clock trees, then setup and hold repair |
| `make route`, `make eco`, `make final`, `make gds` | routing, the ECO on the routed database, fill and final views, GDS |
| `make views` | LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC per mode, and the Liberty's comparison with the block's timing |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/lanner_d2d.toml` whole and the project's own checks (hours, outside CI) |
| `make own-checks` | lane offsets (writes `doc/lane_offsets.rst`), clock insertion and skew, SLVT share |
| `make check-floorplan` | the floorplan, keep-out, pin, macro, scan and layer check |
| `make x-reset`, `make scan-shift` | four-state reset check, scan shift through every chain |
| `make model` | the Murphi models (outside CI) |

`build/` holds every result and is rebuilt by make from committed files.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the register-file macros |
| `tb/` | the top-level testbench and the far-die reference model |
| `tests/` | unit benches, proofs, check benches, planted bad inputs |
| `model/` | Murphi models of the link protocol and the tracker pipeline |
| `sdc/` | constraints for the func and shift modes |
| `flow/` | the flow, one script per stage |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specifications, review table, integration notes, protocol models |
| `runs/` | the run table, run records and the layout picture |
