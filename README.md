# Lanner-D2D

Lanner-D2D is the die-to-die store bridge of a chiplet server processor. It
takes 64-byte stores from its mesh stop, cuts each into a header and four
data flits, and sends them over two 20-lane PHY modules to the far die, where
the same design releases them to the mesh whole and in order. It is one flat
block in ASAP7 at 1.0625 GHz with about 50,000 placed cells planned and 20
two-port register files, built from hand-written Verilog with the team's own
Tcl flow driven by make.

![Layout](runs/layout.png)

The picture shows the final database of the closing run, drawn by
`make picture-final` with routing, supply nets and fill hidden. The
register files are green, in one row across the north half and two rows at
the west, the logic cells grey, the pins marked on the north, south and
west edges, and the notch is the empty south-east corner. The routed
picture is `runs/final.png`.

## Status

**Release 1.0 is signed off, and so is release 1.1, an ECO on it, both in
one whole `make signoff` from a clean checkout of `d7d2060`.** Release 1.1
is described in its own section below, with its figures and what is open.
The rest of this section and the target table are release 1.0's.

The closing run of release 1.0, a whole `SIGNOFF_RECORD=1 make signoff`
from a clean checkout of commit `94fb1b3` (RTL hash 4c3951234cc3), gave
`SIGNOFF PASS` with 28 checks passing and the rest not applicable, and
every project check passed on its final database: the lane table at SS
and FF, clock insertion and skew, SLVT share, scan shift through every
chain, X after reset and the floorplan check (runs/route_fifth.rst). Its
flow repeated, stage for stage, the first run of the same flow at
`5f161b7`, which had failed only on pending rows with nothing left under
them. Later commits add release 1.1 and change no file that release 1.0
builds from, and the closing run of 1.1 at `d7d2060` rebuilt the 1.0
final database byte for byte and signed it off again.
`make ci` passed (8 of 8) on clean clones of commit `7845e0c`, the last
commit that changed anything that CI runs, and of the release commit
`a89cfaa`, in 13 minutes each.

The targets are listed below against the measured results of the closing
run (commit `94fb1b3`, RTL hash 4c3951234cc3, runs/route_fifth.rst).

| Target | Specification | Measured | Check |
|---|---|---|---|
| Transmit rate | 2.5 link cycles per store or less | 2.500 | bench `+test=workload` |
| Receive rate | 2.5 link cycles per store or less | 2.499 | bench `+test=workload` |
| Release latency | 11.353 ns or less | 11.349 ns (worst of 400) | bench `+test=latency` |
| Setup, func and shift, SS, TT, FF | met | +12.2 ps worst (func SS) | sign-off `slack` |
| Hold, func and shift, SS, TT, FF | met | +2.1 ps worst (func and shift FF) | sign-off `slack` |
| Transmit window, SS, TT, FF | met | setup +8.1 ps, hold +5.2 ps at SS | sign-off `slack` |
| Transmit outputs against forwarded clock | +/-50 ps | -19.6 ps worst at SS, -11.8 ps at FF | doc/lane_offsets.rst |
| Receive per-lane offset | +/-150 ps | -94.1 ps worst at SS, -58.8 ps at FF | doc/lane_offsets.rst |
| Clock insertion | 350 ps | core_clk 309.1 ps at SS; rx_fclk_a 194.3, rx_fclk_b 164.5, tx_clk 123.8 | `make own-checks` |
| Clock skew | 80 ps (core_clk with macros, each rx_fclk) | core_clk 58.2 ps, rx_fclk_a 51.8 ps (FF), rx_fclk_b 26.3 ps (FF) | `make own-checks` |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | 51.4 ps | sign-off `clocks` |
| Utilization over the L-shaped core | 53% at start | 53.4% at floorplan (fixed outline), 60.7% placed, 65.9% final | flow reports |
| Die area | 26,902 um2 or less | 26,902 um2 (200.88 x 133.92 um, notch 66.96 x 54.00 um) | sign-off `goals` |
| Placed cells | about 50,000 | 42,793 at synthesis, 46,996 placed before the tree, 62,390 logic cells final, of them 11,410 hold buffers | flow reports, `make own-checks` |
| SLVT share | 32% or less | 3.2% (2,014 of 62,390) | `make own-checks` |
| Global route overflow | none | 0 | flow reports |
| DRC after detailed route | none | 0 after the route and after the ECO's route | sign-off `routing`, `drc` |
| LVS | clean | pass | sign-off `lvs` |
| Static IR drop | 3% per rail | VDD 1.48%, VSS 1.49% | sign-off `ir` |
| Power (TT, workload) | estimate | 168.8 mW, register files from their typical-only views | sign-off `power` |
| Scan | 16 chains, shift through every chain | 16 chains, 13,451 elements, pass on the final netlist | `make scan-shift` |
| No unknown control output after reset | pass | pass on the final netlist | `make x-reset` |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 98.7% branches; 27 of 30, 19 of 20 | sign-off `coverage`, `mutants` |
| Liberty against the block's timing | within 2.0 ps on the sampled arcs | 0.40 ps | `make views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, 6 not applicable | `make signoff` |

The planned size stays about 50,000 placed cells (design specification
9.1). The sign-off configuration's limit of 100,000 cells is a ceiling on
synthesis growth. The final count is above the plan mainly through hold
buffers (11,410), which the tree stage's repair of the scan shift paths and
of the shift-mode receive inputs and the ECO's 7 ps hold margin insert.

## Release 1.1

Release 1.1 fixes the functional weakness that release 1.0 listed. A
module enabled again after its STOP started its launch register with
`tx_started` still set, so its first INIT left with one transmit FIFO
entry visible, and a write pointer change that reached `tx_clk` one cycle
late then dropped `tx_*_valid` on an enabled module, which the far end
takes as a link error (design review R25). The bench case `rejoin_late`,
run with a model of the synchronizer wrapper that lets each pointer change
arrive at its nominal edge or one edge late (`tests/late_sync`), failed on
the 1.0 RTL in the closing run's `make eco1-late`:

    BENCH FAIL 26652.940 ns: module 1: valid low in a link cycle without a STOP before it, 3 link cycles after the first flit of its stream, enabled and out of reset

In 1.1, `tx_started` takes `tx_read ? (kind != STOP) : tx_started`, so the
first flit after a STOP waits for two visible entries, as after a reset,
and `rejoin_late` and `workload` pass under the same model. The change is
a functional ECO on the routed 1.0 database. rtl/, tb/ and the flow stay
as 1.0 signs them off, and `make eco1` applies `eco/` to a copy,
synthesizes it with the same script, copies the two changed registers'
cones into the 1.0 final database, places only the new cells, routes only
the changed nets, and then fills and writes the GDS and views (design
specification 10, runs/eco1.rst).

The ECO's figures come from the closing run below. Its goals were set from
what the patch needs before it ran.

| Figure | Goal | Measured |
|---|---|---|
| Cells added | 17 | 17 (10 in module A, 7 in module B) |
| Cells removed | 3 | 3 swept gates |
| Cells moved, resized | 0 | 0, 0 |
| Nets rerouted | 400 | 200 (42 changed, 158 moved by the router) |
| ECO route | | 1,642 s, 0 violations after 4 iterations, no DRT-1231 |
| Setup, hold (worst) | met | +12.2 ps SS, +2.1 ps FF, as 1.0 |
| New paths | met | setup +35.5 ps SS, hold +62.2 ps FF |
| Transmit and receive lanes | +/-50, +/-150 ps | as 1.0: -19.6 / -94.1 ps SS (doc/lane_offsets_1_1.rst) |
| Clock trees, pins, outline, placement | unchanged | frozen check passed |
| Sign-off | SIGNOFF PASS | in the closing run: SIGNOFF PASS, 29 checks pass; `--release` on its build: SIGNOFF PASS, 30 pass, 4 not applicable |

The closing run was `SIGNOFF_RECORD=1 make signoff` in one piece from a
clean clone of `d7d2060`, the commit that says "Release 1.1", beside the
locked limits. All 15 of its steps passed in 10,611 s. Release 1.0 rebuilt
byte for byte (final database `2229d88c0370a9c4`) and signed off again
(`SIGNOFF PASS`, 28 checks pass), the ECO rebuilt its database byte for
byte (`0d2ae60fba7343e5`) and signed off (`SIGNOFF PASS`, 29 checks pass),
and every project check passed on both final databases: the lane table at
SS and FF, clock insertion and skew, SLVT share, scan shift through every
chain, X after reset and the floorplan check. On that build,
`signoff run signoff/lanner_d2d_eco1.toml --release` gave `SIGNOFF PASS`
(30 checks pass, 4 not applicable, record 21 of 21), and
`signoff run signoff/lanner_d2d.toml --release` gave `SIGNOFF PASS` for
1.0 (29 pass, 5 not applicable, record 21 of 21) (runs/eco1.rst,
sections 1 and 6). A first closing run at `636e774` had built the same
databases, and there the ECO's sign-off failed one check: the new path
from the transmit FIFO's storage into `tx_started` crosses from `core_clk`
to `tx_clk`, and the ECO's configuration did not yet list it. Commit
`f5169f6` lists it. Later commits change documents and records only.
`make ci` passed (11 of 11) on a clean clone of `a61112a` in 17 minutes,
with release 1.0's `--release` sign-off running beside it.

Open in 1.1: review R26. The same model shows that at `TX_FIFO_DEPTH` 10
the transmit slot loop keeps one entry of margin, so `module_enable` under
the model still fails on 1.1, when stores start on a module (section
"Closed and open").

## Release 1.0

Release 1.0 is the commit whose message says so. Its figures come from the
closing run at `94fb1b3` above, and the commits between change documents
and records only. On that run's build,
`signoff run signoff/lanner_d2d.toml --release` gave `SIGNOFF PASS` (29 checks pass, 5 not applicable)
(runs/route_fifth.rst, section 6). The hand-off views (GDS, LEF, Liberty at
SS, TT and FF, netlists with and without supplies, SPEF, SDC for func and
shift) are built by `make gds views` from a clean checkout and are not
committed; doc/integration.rst says how each was made and what it leaves
out, and doc/lane_offsets.rst is the per-lane table of that final
database. Nothing is open: `signoff/pending` was removed when its last
rows passed.

## Closed and open

Closed: the interface and design specifications, the review table (R1 to
R26), the RTL of every unit at full size (`TX_FIFO_DEPTH` 10,
`RX_FIFO_DEPTH` 8), the self-checking testbench with the far-die reference
model (twelve runs), the Murphi models, constraints for the func and shift
modes, the flow from synthesis to GDS with scan chains, the planned clock
trees and an ECO that routes only the nets it changed, the fixed outline of
the locked die area, the hand-off views (`make views`), the integration
notes (doc/integration.rst), the per-lane tables (doc/lane_offsets.rst for
1.0, doc/lane_offsets_1_1.rst for 1.1), the sign-off configurations of both
releases, the project's own checks, and release 1.1's functional ECO with
its bench case under late synchronizer resolution. The separate bench
`tests/tag_stops` catches the tracker's tag-compare survivor, which the
sign-off count still lists since that bench is not one of the twelve runs.

Open: review R26. At `TX_FIFO_DEPTH` 10 the transmit slot loop keeps one
entry of margin, and a late resolution of both pointers of a transmit FIFO,
or of the write pointer while the cutter holds a slot for a store still in
the staging read, drops `tx_*_valid` for one cycle on a joined module. The
constraints bound each pointer path to one `core_clk` period, which allows
it. `module_enable` under the late-resolution model fails on 1.1 for this
reason and stays in `make eco1-late` as a listed miss that must fail. The
fix is `TX_FIFO_DEPTH` 12, which the plan allows, or a bound on the pointer
paths with its row in the loop of design specification 9.2; both are a new
implementation, not a netlist ECO. Estimated: every figure that rests on
the register files' typical-only views (their timing with a 10% derate,
power and IR drop).

Noticed and left: the LEF's outline polygon sits on an OVERLAP layer that
the kit's technology LEF lacks, so tools warn and drop it while the covers
over the L stay. The release 1.0 ECO keeps its margins of 25 ps for setup
and 7 ps for hold, set for the full reroute that it no longer needs;
smaller margins would save hold buffers but have not been tried. The final
GDS differs between two builds of the same database only in the dates of
its library and cell headers, which KLayout writes (runs/eco1.rst,
section 1). The tracker's RTL assertion catches the
tag-compare mutant in every bench run, but the sign-off mutants are made in
a netlist without assertions. Four mutant survivors stay listed in
runs/mutants.rst.

## Use

The tools are those of the machine: Yosys, OpenROAD, Verilator, Icarus
Verilog, rumur (for `make model`, installed from Debian) and the sign-off
command `signoff`, which is the project's sign-off and is needed to judge
anything. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: unit benches, `signoff run --only lock,design,bench,mutants,coverage`, release 1.1's `lock,design,bench` on the patched copy and `make eco1-late`, the flow through global placement, the floorplan check and `signoff run --early` |
| `make bench` | the top-level testbench through `signoff run --only design,bench` |
| `make place` | synthesis, floorplan, scan, power grid, placement (`build/flow/`) |
| `make tree`, `make cts` | the planned clock trees, then setup and hold repair |
| `make route`, `make eco`, `make final`, `make gds` | routing, the ECO on the routed database, fill and final views, GDS |
| `make views` | LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC per mode, and the Liberty's comparison with the block's timing |
| `make signoff` | release 1.0: the flow to GDS, the views, `signoff run signoff/lanner_d2d.toml` whole and the project's own checks; then release 1.1: the ECO, its views, `signoff run signoff/lanner_d2d_eco1.toml` whole and the same checks on its database (hours, outside CI) |
| `make own-checks` | lane offsets (writes `doc/lane_offsets.rst`), clock insertion and skew, SLVT share |
| `make check-floorplan` | the floorplan, keep-out, pin, macro, scan and layer check |
| `make x-reset`, `make scan-shift` | four-state reset check, scan shift through every chain |
| `make model` | the Murphi models (outside CI) |
| `make eco1` | release 1.1: the ECO on the 1.0 final database, to GDS and views under `build/eco1/` |
| `make eco1-late` | the bench case `rejoin_late` under late synchronizer resolution, failing on 1.0 and passing on 1.1, and the listed miss of R26 |
| `make signoff-eco1` | release 1.1 and its sign-off alone, on an existing 1.0 build |
| `make tag-stops` | the far-die stops after every tag's early flits, with the planted tracker fault that must fail |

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
| `eco/` | release 1.1's RTL and bench patches, applied to a copy by `make eco1-src` |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specifications, review table, integration notes, protocol models |
| `runs/` | the run table, run records and the layout picture |
