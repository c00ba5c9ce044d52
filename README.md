# Lanner-D2D

Lanner-D2D is the die-to-die store bridge of a chiplet server processor. It
takes 64-byte stores from its mesh stop, cuts each into a header and four
data flits, and sends them over two 20-lane PHY modules to the far die, where
the same design releases them to the mesh whole and in order. It is one flat
block in ASAP7 at 1.0625 GHz with about 50,000 placed cells and 20 two-port
register files, built from hand-written Verilog with the team's own Tcl flow
driven by make.

![Final layout](runs/final.png)

The final layout above (supply nets hidden) is the L-shaped core with the PHY's notch at the
south-east corner: transmit banks at the west, receive banks in one row
across the north half, mesh ports on the north edge and both PHY modules on
the south edge west of the notch. It is the routed database of the second
full pass, made final without its ECO.

## Status

**Not signed off.** `make signoff` was started on a clean clone and ran
from synthesis through detailed routing, which now ends with no violation.
Its ECO stage then stopped on DRT-1231 (register pins without an access
point), so that run produced no final database or verdict
(runs/route_second.rst). The routed database, made final without the ECO,
was judged by `signoff run --only grid,routing,power,ir,lvs,clocks,slack`:
routing, LVS, IR drop and the clock checks are clean there, and slack fails
on setup, hold and the transmit window. Each miss is listed in
`signoff/pending` with its figure. RTL is frozen at commit `bd0593a` (RTL
hash ba9f5d5d2866). The flow figures below come from the flow of commit
`802bffb` on that RTL (runs/route_second.rst), the bench figures from the
bench of this commit. Later commits make the ECO route every signal net
again and tidy the flow scripts (sections 4 and 8 of that record), so the
next `make` rebuilds every stage. The bench catches 27 of the 30 drawn
mutants (bar 26) and passes the control draw (runs/mutants.rst). `make ci`
passed (8 of 8) in 27 minutes on a clean clone of commit `ae99245`, while
an ECO trial ran on the same machine.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transmit rate | 2.5 link cycles per store or less | 2.500 | bench `+test=workload` |
| Receive rate | 2.5 link cycles per store or less | 2.499 | bench `+test=workload` |
| Release latency | 11.353 ns or less | 10.41 ns (worst of 400) | bench `+test=latency` |
| Setup, all modes, SS | met | core_clk -31.6 ps (121 endpoints, register file inputs) before the ECO; transmit window -31.6 ps | sign-off `slack`, route_second |
| Hold, all modes, SS and FF | met | func and shift FF -12.5 ps (376 endpoints, receive FIFO writes) before the ECO | sign-off `slack`, route_second |
| Transmit outputs against forwarded clock | +/-50 ps | +24.5 ps worst at SS, -16.7 ps at FF | doc/lane_offsets.rst |
| Receive per-lane offset | +/-150 ps | -119.7 ps worst at SS, -74.6 ps at FF | doc/lane_offsets.rst |
| Clock insertion | 350 ps | core_clk 310.8 ps at SS; others under 200 ps | `make own-checks`, route_second |
| Clock skew | 80 ps (core_clk with macros, each rx_fclk) | core_clk 74.5 ps, rx_fclk_a 74.6 ps, rx_fclk_b 59.4 ps at SS | same |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | met | sign-off `clocks`, route_second |
| Utilization over the L-shaped core | 53% at start | 53.0% at floorplan, 63.8% routed | runs/tree_planned.rst, route_second |
| Placed cells | about 50,000 | 57,762 logic cells routed (55,334 after the tree and repair, 42,186 at synthesis) | `make own-checks`, route_second |
| SLVT share | 32% or less | 2.5% | same |
| Global route overflow | none | 0 | route_second |
| DRC after detailed route | none | 0 (seven iterations); sign-off `routing` clean | route_second |
| LVS | clean | no short or open | sign-off `lvs`, route_second |
| Static IR drop | 3% per rail | VDD 1.50%, VSS 1.50% | sign-off `ir`, route_second |
| Scan | 16 chains, shift through every chain | 16 chains, 12,743 elements, pass on the final netlist | `make scan-shift`, route_second |
| No unknown control output after reset | pass | pass on RTL and on the final netlist | `make x-reset`, route_second |
| Sign-off | SIGNOFF PASS | not reached: `make signoff` stopped at the ECO | `make signoff`, route_second |

## Closed and open

Closed: the interface and design specifications, the review table, the RTL
of every unit at full size (`TX_FIFO_DEPTH` 10, `RX_FIFO_DEPTH` 8), the
self-checking testbench with the far-die reference model (twelve runs, all
passing, with an assertion behind the transmit same-edge exception), the
Murphi models, constraints for the func and shift modes, the flow from
synthesis to GDS with scan chains and the planned clock trees, the
hand-off views (`make views`), the crossing entries of the sign-off
configuration, and the project's own checks (lane offsets, clock insertion
and skew, SLVT share, scan shift, X after reset, floorplan). Routing now
ends clean, and the power grid, clock skew and clock pin slew meet their
targets on the routed design.

Open, each with its figure in `signoff/pending`: the ECO stage's route,
and with it a whole `make signoff` from a clean checkout; setup on the
register file inputs and hold on the receive FIFO writes, which the ECO
repairs in its own session; the transmit window at SS, where the data lags
its forwarded clock; and `runs/signoff.csv`. The ECO now routes every
signal net again from its guides, which has not yet run to its end. The
locked limit `cells = 100000` is twice the specification's planned size and
is listed in `signoff/pending` as well.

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
| `make views` | the hand-off views: LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode |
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
