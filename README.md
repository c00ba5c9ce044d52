# Lanner-D2D

Lanner-D2D is the die-to-die store bridge of a chiplet server processor. It
takes 64-byte stores from its mesh stop, cuts each into a header and four
data flits, and sends them over two 20-lane PHY modules to the far die, where
the same design releases them to the mesh whole and in order. It is one flat
block in ASAP7 at 1.0625 GHz with about 50,000 placed cells and 20 two-port
register files, built from hand-written Verilog with the team's own Tcl flow
driven by make.

![Final layout](runs/final.png)

The final layout above (supply nets hidden) is the L-shaped core with the
PHY's notch at the south-east corner: transmit banks at the west, receive
banks in one row across the north half, mesh ports on the north edge and
both PHY modules on the south edge west of the notch. It is the final
database of the third full pass, after its ECO.

## Status

**Not signed off.** `make signoff` ran whole from a clean clone of commit
`58a7f5d` for the first time (runs/route_third.rst): synthesis to GDS with
the ECO, the hand-off views, `signoff run` whole and the project's own
checks. The verdict was `SIGNOFF FAIL`, on two checks: `record`, only
because its pending row went stale when the run wrote `runs/signoff.csv`
(the row is removed), and `slack`, whose misses are all in
`signoff/pending`. The other 26 checks passed, among them routing, DRC,
LVS, IR drop, clocks, equivalence, gate-level simulation, coverage and
mutants (27 of 30 caught, 19 of 20 in control logic, and 100% of lines
and 98.7% of branches covered). Setup misses by 23.1 ps at SS on 25
register file inputs and hold by 1.4 ps at FF on 6 receive FIFO writes,
because the ECO's full reroute moved the timing that its repair had met,
and the transmit window misses by 31.2 ps at SS. The floorplan check, the
run's last step, failed on the final database through faults of its own,
since fixed and seen to fail on a planted bad database. RTL is frozen at commit `bd0593a` (RTL hash
ba9f5d5d2866). The flow figures below come from that run, at commit
`58a7f5d`, and the bench figures from the bench of this commit. Later
commits change the transmit launch tree and add lane trims
(runs/tx_window.rst), tried only up to the repair stage, so the next `make`
runs again from the tree stage, and the ECO now keeps margins of 25 ps
on setup and 7 ps on hold. `make ci` passed (8 of 8) on a clean clone
of commit `2f8f001` in 21 minutes, which differs from this commit only in
the ECO's hold margin and in documents, neither of which CI runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transmit rate | 2.5 link cycles per store or less | 2.500 | bench `+test=workload` |
| Receive rate | 2.5 link cycles per store or less | 2.499 | bench `+test=workload` |
| Release latency | 11.353 ns or less | 10.41 ns (worst of 400) | bench `+test=latency` |
| Setup, all modes, SS | met | core_clk -23.1 ps (25 register file inputs) after the ECO; transmit window -31.2 ps | sign-off `slack`, route_third |
| Hold, all modes, SS and FF | met | func and shift FF -1.4 ps (6 receive FIFO writes) after the ECO | sign-off `slack`, route_third |
| Transmit outputs against forwarded clock | +/-50 ps | +24.3 ps worst at SS, -17.2 ps at FF | doc/lane_offsets.rst, route_third |
| Receive per-lane offset | +/-150 ps | -119.8 ps worst at SS, -74.6 ps at FF | doc/lane_offsets.rst, route_third |
| Clock insertion | 350 ps | core_clk 311.1 ps at SS; others under 200 ps | `make own-checks`, route_third |
| Clock skew | 80 ps (core_clk with macros, each rx_fclk) | core_clk 74.8 ps, rx_fclk_a 74.9 ps, rx_fclk_b 60.4 ps at SS | same |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | 54.9 ps | sign-off `clocks`, route_third |
| Utilization over the L-shaped core | 53% at start | 53.0% at floorplan, 64.0% final | runs/tree_planned.rst, route_third |
| Placed cells | about 50,000 | 58,437 logic cells in the final netlist (42,186 at synthesis) | `make own-checks`, route_third |
| SLVT share | 32% or less | 2.5% | same |
| Global route overflow | none | 0 | route_third |
| DRC after detailed route | none | 0 after the route and after the ECO's route; sign-off `routing` and `drc` pass | route_third |
| LVS | clean | pass | sign-off `lvs`, route_third |
| Static IR drop | 3% per rail | VDD 1.50%, VSS 1.50% | sign-off `ir`, route_third |
| Scan | 16 chains, shift through every chain | 16 chains, 12,743 elements, pass on the final netlist | `make scan-shift`, route_third |
| No unknown control output after reset | pass | pass on RTL and on the final netlist | `make x-reset`, route_third |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, `slack` open, `record` on a stale row | `make signoff`, route_third |

## Closed and open

Closed: the interface and design specifications, the review table, the RTL
of every unit at full size (`TX_FIFO_DEPTH` 10, `RX_FIFO_DEPTH` 8), the
self-checking testbench with the far-die reference model (twelve runs, all
passing, with an assertion behind the transmit same-edge exception), the
Murphi models, constraints for the func and shift modes, the flow from
synthesis to GDS with scan chains and the planned clock trees, the
hand-off views (`make views`), the crossing entries of the sign-off
configuration, and the project's own checks (lane offsets, clock insertion
and skew, SLVT share, scan shift, X after reset, floorplan). One whole
`make signoff` has run from a clean checkout, with the ECO's route clean,
and `runs/signoff.csv` holds its figures. Routing, DRC, LVS, the power
grid, clock skew and clock pin slew meet their targets on the final
design.

Open, each with its figure in `signoff/pending`:

- Setup at SS on the register file inputs and hold at FF on the receive
  FIFO writes, after the ECO's reroute. The ECO now repairs with margins
  that cover the reroute's move (25 ps setup, 7 ps hold, reached before its
  route), not yet routed.
- The transmit window at SS. The shared launch leaves and trims of
  runs/tx_window.rst left about 2 ps either side at the repair stage and
  have not yet been routed.
- The locked limit `cells = 100000`, which is twice the specification's
  planned size.

A whole `make signoff` on the current flow has not run yet.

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
