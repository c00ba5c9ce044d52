# Lanner-D2D

Lanner-D2D is the die-to-die store bridge of a chiplet server processor. It
takes 64-byte stores from its mesh stop, cuts each into a header and four
data flits, and sends them over two 20-lane PHY modules to the far die, where
the same design releases them to the mesh whole and in order. It is one flat
block in ASAP7 at 1.0625 GHz with about 50,000 placed cells planned and 20
two-port register files, built from hand-written Verilog with the team's own
Tcl flow driven by make.

![Layout](runs/layout.png)

The picture shows the final database of release 1.5's closing run
(runs/release_1_5.rst section 5), drawn by `make picture-final` with
routing, supply nets and fill hidden. The register files are green, in one
row across the north half and two rows at the west, the logic cells grey,
the pins marked on the north, south and west edges, and the notch is the
empty south-east corner. The routed picture is `runs/final.png`.

## Status

**Release 1.5 is signed off.** It takes release 1.4's transmit reset change
into `rtl/`, mends two faults of the core reset's crossings into and out of
the ring node (review R42 to R46, section "Release 1.5"), and lays the block
out again from the RTL with release 1.3's flow, footprint and limits. The
locked testbench checks a module's valid against interface specification
5.4, and all twelve of its runs pass, so `tb/pending` holds no row and
`signoff/pending` does not exist.

Its closing run was a whole `SIGNOFF_RECORD=1 make signoff` from a clean
clone of `b26fe3a`, with `build/` empty at the start. All 15 steps passed
(flow 7,416 s, sign-off 1,442 s). `signoff run` gave `SIGNOFF PASS`, with
29 checks passing and 5 not applicable, among them bench 19 of 19,
gate-level runs 24 of 24, coverage, mutants, `frozen` against the 1.0
footprint and `goals` 6 of 6. Every project check passed on its final
database (SHA-256 `0c279e1e3715ef20`): lanes, clock insertion and skew,
SLVT share, scan shift, X after reset, the floorplan check, the reset
paths, the reset phases on the RTL and the final netlist, the disabled
modules across core resets, the tag stops and the late-resolution runs
(runs/release_1_5.rst section 5). On that build,
`signoff run signoff/lanner_d2d.toml --release` gave `SIGNOFF PASS`, with
30 checks passing, 4 not applicable, goals 6 of 6 and the record 21 of 21
(runs/release_1_5.rst section 6). This is the commit that says "Release
1.5". The commits after `b26fe3a` change records and documents, and add
the back-to-back rate bench (`tests/back_to_back`, `make back-to-back`);
`rtl/`, the flow and the sign-off configuration are those of `b26fe3a`.
`make ci` passed (13 of 13) on a clean clone of `b26fe3a` with an empty
`HOME`, its steps taking 1,469 s beside a layout run.

**Release 1.4 was built and not signed off.** It was release 1.3 with the
transmit reset at a `tx_clk` edge (review R29), made as a metal-only change
on release 1.3's final database. Its closing run from a clean clone of
`c07d1ea` ended `SIGNOFF OPEN`, since six runs of the locked bench of its
time wanted valid low at the first falling edge of the forwarded clock
(section "Release 1.4", runs/release_1_4.rst section 6). Release 1.5
carries the change in its RTL.

**Release 1.3 is signed off.** It is the commit whose message says
"Release 1.3". It recovers the hold buffers, area and power of release 1.2
with the RTL, bench, footprint, macro places and spare cells of release
1.2: the scan chains follow the clock tree, hold repair uses the kit's
hold cells, and the receive inputs' port buffers are hold cells (section
"Release 1.3"). The final netlist holds 1,718 hold buffers against 11,914,
its standard cell area is 9,312.0 um2 against at most 9,611.9 (release 1.0),
and its power 168.64 mW against at most 168.8.

Its closing run was a whole `SIGNOFF_RECORD=1 make signoff` from a clean
clone of `770d16a`, beside the locked limits, with `build/` empty at the
start. All 10 of its steps passed in 7,237 s (runs/release_1_3.rst section 3).
`signoff run` gave `SIGNOFF PASS`, with 29 checks passing and 5 not
applicable, among them `frozen` against the 1.0 footprint and `goals`
with both new goals. Every project check passed on its final database: the
lane table at SS and FF, clock insertion and skew, SLVT share, scan shift
through every chain, X after reset and the floorplan check. On that build,
`signoff run signoff/lanner_d2d.toml --release` gave `SIGNOFF PASS`, with
30 checks passing, 4 not applicable, goals 6 of 6 and the record 21 of
21 (runs/release_1_3.rst section 4). `make ci`
passed (10 of 10) on clean clones of `9a5e096` and of `648d505` (16
minutes), after which the release commit changes records only.

The first closing run, from `9a5e096`, failed sign-off on two checks: 25
pins on chain nets over the 320 ps slew limit, since the new chain order
made some hops long after placement's `repair_design` had run, and the
goals' pending rows, which the commit still held though both goals were met.
The cts stage now runs `repair_design` after the restitch, and
`signoff/pending` is empty (runs/release_1_3.rst section 2).

The targets are listed below against the closing run of release 1.5
(commit `b26fe3a`, runs/release_1_5.rst section 5), with release 1.3's
(commit `770d16a`, runs/release_1_3.rst section 3) and release 1.2's
(commit `262d392`, runs/release_1_2.rst section 13) beside them. Release
1.0's figures are in section "Release 1.0".

| Target | Specification | Release 1.5 | Release 1.3 | Release 1.2 | Check |
|---|---|---|---|---|---|
| Transmit rate, measured without lag between the modules | 2.5 link cycles per store or less | 2.500 under the model | 2.500 under the model | 2.500 under the late synchronizer model | bench `+test=workload` |
| Receive rate, measured without lag between the modules | 2.5 link cycles per store or less | 2.500 under the model | 2.500 under the model | 2.500 under the model | bench `+test=workload` |
| Release latency | 11.353 ns or less | 11.349 ns, synchronizers nominal (review R28) | 11.349 ns, synchronizers nominal (review R28) | 11.349 ns, synchronizers nominal (review R28) | bench `+test=latency` |
| Setup, func and shift, SS, TT, FF | met | +4.5 ps worst (transmit window, func SS); registers +9.8 ps | +6.4 ps worst (transmit window, func SS); registers +15.9 ps | +4.1 ps worst (func SS) | sign-off `slack` |
| Hold, func and shift, SS, TT, FF | met | +5.0 ps worst (func and shift FF) | +2.1 ps worst (func and shift FF) | +3.1 ps worst (func and shift FF) | sign-off `slack` |
| Transmit window, SS, TT, FF | met | setup +4.5 ps, hold +11.7 ps at SS | setup +6.4 ps, hold +7.8 ps at SS | setup +5.4 ps, hold +9.9 ps at SS | sign-off `slack` |
| FIFO pointer paths | 200 ps (design specification 9.2) | met in every mode and corner | met in every mode and corner | met in every mode and corner | sign-off `slack` |
| Transmit outputs against forwarded clock | +/-50 ps | -14.2 ps at SS, -10.0 ps at FF | -16.2 ps at SS, -10.1 ps at FF | -15.1 ps at SS, -9.5 ps at FF | doc/lane_offsets_1_3.rst |
| Receive per-lane offset | +/-150 ps | -86.1 ps at SS, -57.2 ps at FF | -85.9 ps at SS, -56.8 ps at FF | -90.6 ps at SS, -57.2 ps at FF | doc/lane_offsets_1_3.rst |
| Clock insertion | 350 ps | core_clk 327.3 ps at SS; rx_fclk_a 186.1, rx_fclk_b 174.6, tx_clk 124.4 | core_clk 318.5 ps at SS; rx_fclk_a 189.7, rx_fclk_b 181.0, tx_clk 124.7 | core_clk 315.9 ps at SS; rx_fclk_a 188.8, rx_fclk_b 178.5, tx_clk 121.3 | `make own-checks` |
| Clock skew | 80 ps (core_clk with macros, each rx_fclk) | core_clk 68.1 ps (SS), rx_fclk_a 45.3 ps (FF), rx_fclk_b 35.2 ps (FF) | core_clk 59.9 ps (SS), rx_fclk_a 47.8 ps (FF), rx_fclk_b 38.9 ps (FF) | core_clk 58.4 ps (SS), rx_fclk_a 47.4 ps (FF), rx_fclk_b 37.6 ps (FF) | `make own-checks` |
| Clock pin slew | 60 ps at TT (sign-off, ASAP7) | 44.2 ps | 45.1 ps | 41.2 ps | sign-off `clocks` |
| Utilization over the L-shaped core | 53% at start | 54.4% at synthesis (1.0 outline), 62.1% placed, 64.5% final | 54.4% at floorplan (1.0 outline), 62.2% placed, 64.6% final | 54.4% at floorplan (1.0 outline), 62.2% placed, 67.7% final | flow reports |
| Die area and footprint | 26,902 um2 or less; 1.0 pins and outline | 26,902 um2; pins, pin order, outline unchanged | 26,902 um2; pins, pin order, outline unchanged | 26,902 um2; pins, pin order, outline unchanged | sign-off `goals`, `frozen` |
| Standard cell area | 9,611.9 um2 or less (release 1.0's) | 9,284.3 um2 | 9,312.0 um2 | 10,003.0 um2 | sign-off `goals` |
| Power (TT, workload) | 168.8 mW or less (release 1.0's) | 168.63 mW, register files from their typical-only views | 168.64 mW, register files from their typical-only views | 169.2 mW | sign-off `power`, `goals` |
| Cells | about 50,000 placed | 43,221 at synthesis, 47,882 placed before the tree, 53,485 logic cells final, of them 588 spare cells | 43,304 at synthesis, 48,111 placed before the tree, 53,906 logic cells final, of them 588 spare cells | 43,304 at synthesis, 48,111 placed before the tree, 64,103 logic cells final | flow reports, `make own-checks` |
| Hold buffers | fewer than 3,000 (the project's aim) | 1,618 | 1,718 (175.3 um2) | 11,914 (868.5 um2) | `make hold-table` |
| SLVT share | 32% or less | 3.8% (2,050 of 53,485) | 3.8% (2,048 of 53,906) | 3.2% (2,079 of 64,103) | `make own-checks` |
| Global route overflow | none | 0 | 0 | 0 | flow reports |
| DRC after detailed route | none | 0 after the route and after the ECO's route; the kit's deck: none beyond stock classes | 0 after the route and after the ECO's route; the kit's deck: none beyond stock classes | 0 after the route and after the ECO's route; the kit's deck: none beyond stock classes | sign-off `routing`, `drc` |
| LVS | clean | pass | pass | pass | sign-off `lvs` |
| Static IR drop | 3% per rail | VDD 1.53%, VSS 1.60% | VDD 1.52%, VSS 1.54% | VDD 1.52%, VSS 1.54% | sign-off `ir` |
| Scan | 16 chains, shift through every chain | 16 chains, 14,097 elements in clock tree order, pass on the final netlist | 16 chains, 14,091 elements in clock tree order, pass on the final netlist | 16 chains, 14,091 elements, pass on the final netlist | `make scan-shift` |
| No unknown control output after reset | pass | pass on the final netlist | pass on the final netlist | pass on the final netlist | `make x-reset` |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 98.8% branches; 27 of 30, 18 of 20 (one more proved equivalent) | 100% lines, 98.7% branches; 28 of 30, 19 of 20 | 100% lines, 98.7% branches; 28 of 30, 19 of 20 | sign-off `coverage`, `mutants` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 not applicable; `--release`: SIGNOFF PASS, 30 pass, 4 not applicable | SIGNOFF PASS: 29 checks pass, 5 not applicable; `--release`: SIGNOFF PASS, 30 pass, 4 not applicable | SIGNOFF PASS: 29 checks pass, 5 not applicable; `--release`: SIGNOFF PASS, 30 pass, 4 not applicable | `make signoff` |

The planned size stays about 50,000 placed cells (design specification
9.1). Release 1.5's final netlist holds 53,485 logic cells, 1,618 of them
hold buffers and 588 spare cells.

## Release 1.5

Release 1.5 is release 1.4's RTL with two mends in the ring node
(design specification 6.3):

- The core copies of CONTROL and of the RESTART request have no reset, so
  they follow the ring side through a core reset. Before, the copy of
  CONTROL read "both enabled" for two core cycles after a core reset, and a
  module that CONTROL had disabled sent INIT, INIT, STOP (review R42); a
  request in flight across a core reset gave a second `cfg_restart` (R44).
- The status copy is a four-phase handshake whose hold loads only while the
  loop is idle, one cycle before the request rises, and a core reset
  freezes the hold. Before, a core reset cleared the two-phase loop's core
  side, and the hold reloaded at every core edge while the ring could copy
  it (R43, R45).

`tests/disable_reset` disables each module and both through the ring and
applies 24 core resets at 13 `tx_clk` and 11 `core_clk` phases;
`ring_node_tb` checks that CONTROL's copy follows the ring register, one
`cfg_restart` for each request across core resets at 25 offsets, that the
hold has been stable for 15 ns at every copy, and whole STATUS reads in and
after core resets at 0 to 64 core cycles after a load. On the ring node of
release 1.4, restored on a copy by `tests/cases/ring_node_core_reset_copies.patch`,
both fail (runs/release_1_5.rst section 1).

With this design at both ends, each direction sustains one store per 2.5
link cycles while the two modules deliver flits at most 100 link cycles
apart and each flit is captured at most three link cycles after its launch.
Beyond that a store holds its staging slot for the lag, plus the
launch-to-capture time of both directions, plus 42 to 46 ns, so at 200 link
cycles apart each direction carries one store per 3.8 to 3.9 link cycles.
These figures come from `make back-to-back` at commit `5d1003b`, two
instances of the design back to back (interface specification 4.8, design
specification 9.2, runs/back_to_back.rst). The rate rows of this README
are measured without lag.

`rtl/` now holds release 1.4's change, so the metal-only flow of release
1.4 (`mk/eco14.mk`, `eco/eco14_rtl.patch`, `flow/eco_metal.tcl`,
`signoff/lanner_d2d_1_4.toml`, `signoff/lanner_d2d_1_4_relaxed.toml` and
`tests/cases/bench_valid_low_1_4.patch`) stays in the tree outside the
build and CI; it runs at commit `cbbd7b7`. Release 1.3's reset timing,
which the reason runs need, is restored on a copy by
`tests/cases/launch_reset_1_3.patch` (`make reset-phase-reason`, `make
late-r27`).

A clean checkout builds release 1.5 to GDS, writes its hand-off views
under `build/flow/views/`, signs it off and runs the project's checks,
beside the locked limits:

    SIGNOFF_RECORD=1 make signoff
    signoff run signoff/lanner_d2d.toml --release --out build/signoff/release_1_5

The first command took about 2 h 50 min on 8 threads in the closing run, and its
detailed routes need about 24 GB.

## Release 1.4

Release 1.4 closes review R29 with a change in the metal layers alone, made
on release 1.3's final database with the spare cells that release 1.2
placed (design specification 13). The RTL change is the patch
`eco/eco14_rtl.patch`, which `make eco14-src` applies to a copy, so that
`rtl/` and the flow stay release 1.3's and make rebuilds it. In each module:

- the transmit domain's reset synchronizer takes the module reset as data
  on both edges, so `tx_rst_n` changes only at a `tx_clk` edge;
- the launch valid, `tx_started` and the transmit FIFO's read pointers are
  cleared at a `tx_clk` edge, and the launch valid takes `tx_read & tx_rst_n`
  without a clear of its own;
- the module reset enters `core_clk` as data too, so that a core reset
  clears the transmit FIFO's write side at a `core_clk` edge, two edges
  late, as a PHY reset does, and the write pointer's zero reaches `tx_clk`
  only after the read side is cleared (review R33, R34).

After a reset asserts, a module sends two more whole flits in sequence, or
three with a late first stage, and then valid low, at most 3.94 ns (4.94
ns) after the pin. `tx_clk` and `core_clk` must run while a reset is held,
and the transmit valids are unknown from power-up until the fourth
`tx_clk` edge with a reset held (integration notes section 18).

Two earlier forms were dropped (runs/release_1_4.rst sections 2 and 3).
Moving only the assertion to a `tx_clk` edge left a path from the
synchronizer through the read pointers' clear arcs to the launch data's
enable 209.8 ps short at SS, which sign-off's timing, searching no clear
arc, does not show (review R41). A gate on `tx_read` at the gate that
computes it left part of `tx_read` ungated, since synthesis had buffered
that gate's inputs to other consumers, and sign-off's equivalence check
failed 168 registers.

`flow/eco_metal.tcl` (`make eco14`) finds the registers by query and makes
202 pin moves: 92 clear pins to their own set pin's tie-high, the
synchronizers' inputs to `module_rst_n`, and 24 ANDs after the scan muxes,
each on the nearest free spare `AO21x1` or `AO32x1`, as listed below.

| Spare | Cell | Serves | Distance (um) |
|---|---|---|---|
| `spare_a_launch_4` | AO21x1 | `u_port_a.tx_launch_valid` | 1.5 |
| `spare_g21_2` | AO32x1 | `u_port_a.tx_started` | 12.5 |
| `spare_g21_4`, `spare_g21_3`, `spare_g21_1`, `spare_cutter_1`, `spare_cutter_4` | AO21x1, AO21x1, AO32x1, AO32x1, AO21x1 | `u_port_a.u_tx_fifo.rd_position[0]` to `[4]` | 16.8, 15.6, 16.8, 14.1, 14.8 |
| `spare_g27_3`, `spare_g18_3`, `spare_g27_4`, `spare_cutter_3`, `spare_cutter_2` | AO21x1, AO21x1, AO21x1, AO21x1, AO32x1 | `u_port_a.u_tx_fifo.rd_gray[0]` to `[4]` | 25.9, 26.9, 25.9, 13.2, 12.2 |
| `spare_b_launch_3` | AO21x1 | `u_port_b.tx_launch_valid` | 1.8 |
| `spare_a_rx_fifo_1` | AO32x1 | `u_port_b.tx_started` | 15.8 |
| `spare_g20_3`, `spare_g20_1`, `spare_b_tx_fifo_4`, `spare_a_rx_fifo_2`, `spare_a_rx_fifo_4` | AO21x1, AO32x1, AO21x1, AO32x1, AO21x1 | `u_port_b.u_tx_fifo.rd_position[0]` to `[4]` | 19.3, 20.1, 19.8, 19.6, 19.8 |
| `spare_b_read_4`, `spare_b_tx_fifo_1`, `spare_a_rx_fifo_3`, `spare_b_tx_fifo_3`, `spare_b_tx_fifo_2` | AO21x1, AO32x1, AO21x1, AO21x1, AO32x1 | `u_port_b.u_tx_fifo.rd_gray[0]` to `[4]` | 16.6, 21.4, 21.1, 22.1, 17.3 |

The route kept every other wire. It routed the 164 nets whose pins changed
and 31 kept nets whose wire meets a pin on a gcell line away from its
access point, one of which had stopped a first route with DRT-1231, and
the router moved 206 neighbours: 401 nets rerouted. The filler and decap
cells were taken out for the route and put back under their names in
their places, since with them the router reported 265 spacing faults
against kept clock wires that it could not clear. The route ended with 0
violations in 24 min.

`make reset-phase` asserts each reset at 23 phases of `tx_clk` on both
modules and fails where a transmit pin changes outside the time step of a
rising `tx_clk` edge, with the locked edge monitor's "reset clears" count
required to be 0. On release 1.3's RTL and final netlist it fails, with 88
pin changes off the edge in 69 cases (44 reset clears per module); `make
reset-phase-reason` keeps that as a run that must fail, and CI runs it and
the 1.4 RTL run. On release 1.4's RTL and final netlist: 0 changes off the
edge, 0 reset clears. `make reset-paths` searches from the synchronizer's
second stage to the launch register's 161 D pins without and with clear
arcs, one corner a session; on 1.4's final database both searches find the
same worst paths, with setup at least +647.7 ps at SS and hold at least
+66.4 ps at FF, and on 1.3's it fails (no path without clear arcs, -209.8
ps at SS with them).

The figures of release 1.4's closing run are listed below against release
1.3's closing run. The closing run is the whole `make signoff` from a clean
clone of `c07d1ea` (runs/release_1_4.rst section 6). Its 1.4 final
database is the same file as the development run's, the 1.4 stages of
commit `c178641` on the database of release 1.3's closing run at
`770d16a` (SHA-256 `6256ef07ff2b97af`), so the two runs' figures are one
set (runs/release_1_4.rst sections 4 and 5).

| Figure | Release 1.4 (closing run) | Release 1.3 |
|---|---|---|
| Cells added, removed, moved, resized | 0, 0, 0, 0 (frozen: base layers, clock trees, pins, pin order, outline) | |
| Nets rerouted | 401 | |
| Setup (worst, func SS): transmit window, registers | +6.4 ps, +15.3 ps | +6.4 ps, +15.9 ps |
| Hold (worst, FF) | +2.1 ps | +2.1 ps |
| Lanes, receive (SS, FF) | -85.9, -56.8 ps | -85.9, -56.8 ps |
| Lanes, transmit (SS, FF) | -16.2, -10.1 ps | -16.2, -10.1 ps |
| core_clk insertion and skew (SS) | 318.3, 59.1 ps | 318.5, 59.9 ps |
| Clock pin slew (TT) | 45.1 ps | 45.1 ps |
| Standard cell area | 9,312.0 um2 | 9,312.0 um2 |
| Power (TT, workload) | 168.66 mW | 168.64 mW |
| Wire length | 491,883 um | 490,980 um |
| Static IR drop | 1.54% | 1.54% |
| SLVT share | 3.8% (2,048 of 53,906) | 3.8% |
| Coverage, mutants | on the relaxed bench copy: 100% lines, 98.8% branches; 28 of 30, 19 of 20 | 100%, 98.7%; 28 of 30, 19 of 20 |
| Bench runs (locked bench) | 6 of 12 pass; all 12 on the relaxed copy, and all 24 gate-level runs there | 12 of 12 |
| Scan shift, X after reset, floorplan check | pass (X after reset with the transmit valids unsampled in their first 4 edges of reset) | pass |
| Sign-off | `SIGNOFF OPEN` (section "Status") | `SIGNOFF PASS` |

Review R27 closes in release 1.4 as well: the read pointer's zero now
reaches `core_clk` no earlier than `mod_down`, and R27's case passes on the
1.4 RTL under the late model (`make eco14-late`, 13 of 13 runs on the
relaxed bench copy). R28 and R32 do not move. The review of the change
found R33 to R40, and the project's path report R41 (design review section
7).

A clean checkout of commit `cbbd7b7` builds release 1.3 and then release
1.4 on its final database and signs both off, beside the locked limits of
that commit:

    git checkout cbbd7b7 && SIGNOFF_RECORD=1 make signoff

There `make eco14` alone builds 1.4 on an existing 1.3 build
(`build/flow`), and its views are under `build/eco14/handoff/views/`.

## Release 1.3

Release 1.3 recovers the hold buffers, area and power of release 1.2. Its
reason run is `make hold-table` on release 1.2's final database
(runs/hold_buffers_1_2.rst), which classifies each of the 11,914 hold
buffers by the endpoint that it pads and the pass that inserted it. The
classes, their causes and the fixes are listed below, with the buffers of
1.2 and of the 1.3 closing run.

| Class | 1.2 tree stage | 1.2 shift pass | 1.2 ECO | 1.2 total | 1.3 total | Cause | Fix |
|---|---|---|---|---|---|---|---|
| Chain hop | 5,474 | 2 | 2,119 | 7,595 | 26 | the chains were stitched by placement before the tree, so most hops between branches split at the root, and the 5% derates on the unshared clock path (about 27 ps at FF) outweigh clock to QN less the uncertainty | the cts stage stitches the chains again depth first along the built tree (design specification 12.2); 12,758 of 14,091 hops now share a leaf |
| Register file input | 2,205 | 0 | 232 | 2,437 | 937 | the macros' 50 ps hold, of which their early branch covers 15.5 ps, padded with `BUFx2` cells of about 13 ps at FF | hold cells by delay per area: `HB4xp67`, 31 to 37 ps at FF for 0.102 um2 (design specification 12.4) |
| Functional data | 1,006 | 20 | 116 | 1,142 | 595 | short register-to-register paths | as above |
| Receive capture | 0 | 700 | 40 | 740 | 160 | shift mode times the inputs from a capture flop's clock with no minimum delay, and two capture flops share only the root of their tree | each input's port buffer is an `HB3xp67` |
| Total | 8,685 | 722 | 2,507 | 11,914 | 1,718 | | |

The margins stay 5 ps at the tree stage and 7 ps in the ECO, now derived
from the measured change per endpoint between each estimate and the
extracted result (design specification 12.3, `make hold-slacks` and `make
hold-drift`). Area recovery by downsizing was not tried, since the area
goal is met by about 300 um2 without it.

The figures of the closing run (commit `770d16a`, runs/release_1_3.rst
section 3) are listed below against release 1.2's closing run (`262d392`)
and release 1.0 (`94fb1b3`).

| Figure | Release 1.3 | Release 1.2 | Release 1.0 |
|---|---|---|---|
| Cells at synthesis | 43,304 | 43,304 | 42,793 |
| Cells placed before the tree | 48,111 | 48,111 | 46,996 |
| Logic cells final | 53,906 | 64,103 | 62,390 |
| Hold buffers | 1,718 (1,457 tree stage, 261 ECO) | 11,914 | 11,410 |
| Spare cells | 588 in 42 groups | 588 in 42 groups | none |
| Standard cell area | 9,312.0 um2 | 10,003.0 um2 | 9,611.9 um2 |
| Power (TT, workload) | 168.64 mW | 169.16 mW | 168.82 mW |
| Utilization over the L, placed and final | 62.2%, 64.6% | 62.2%, 67.7% | 60.7%, 65.9% |
| Worst register setup (SS) | +15.9 ps | +4.1 ps | +12.2 ps |
| Worst hold (FF) | +2.1 ps | +3.1 ps | +2.1 ps |
| Transmit window, setup and hold (SS) | +6.4, +7.8 ps | +5.4, +9.9 ps | +8.1, +5.2 ps |
| Lanes, receive (SS, FF) | -85.9, -56.8 ps | -90.6, -57.2 ps | -94.1, -58.8 ps |
| Lanes, transmit (SS, FF) | -16.2, -10.1 ps | -15.1, -9.5 ps | -19.6, -11.8 ps |
| core_clk insertion and skew (SS) | 318.5, 59.9 ps | 315.9, 58.4 ps | 309.1, 58.2 ps |
| Static IR drop, VDD and VSS | 1.52%, 1.54% | 1.52%, 1.54% | 1.48%, 1.49% |
| Cells changed by the ECO | 275 | 2,526 | 2,364 |
| Flow run time, 8 threads | 5,293 s | 8,193 s | 5,483 s |

Release 1.3 is the commit that says "Release 1.3". A clean checkout of that
commit rebuilds it, beside the locked limits of its time:

    git checkout <the "Release 1.3" commit> && SIGNOFF_RECORD=1 make signoff
    signoff run signoff/lanner_d2d.toml --release --out build/signoff_release

The first command takes about two hours on 8 threads and needs about 25 GB
for the detailed routes. `make hold-table` classifies the hold buffers of
`build/flow`, and the hand-off views, now with the chain list
`lanner_d2d_chains.txt`, are built by `make views` under
`build/flow/views/`; integration notes section 17 says what changed for the
chip against release 1.2.

## Release 1.2

Release 1.2 was signed off. It is the commit whose message says
"Release 1.2". It is a new netlist on the release 1.0 footprint:
`TX_FIFO_DEPTH` 12 and a 200 ps bound on every FIFO pointer path close
review R26, release 1.1's launch register change is in the RTL, and 588
spare cells in 42 groups wait for metal-only fixes.

Its closing run was a whole `SIGNOFF_RECORD=1 make signoff` from a clean
clone of `262d392`, beside the locked limits, with `build/` empty at the
start. All 10 of its steps passed in 11,098 s (runs/release_1_2.rst
section 13). `signoff run` gave `SIGNOFF PASS`, with 29 checks passing and
5 not applicable, among them `frozen` against the 1.0 footprint. Every
project check passed on its final database: the lane table at SS and FF,
clock insertion and skew, SLVT share, scan shift through every chain, X
after reset and the floorplan check. On that build,
`signoff run signoff/lanner_d2d.toml --release` gave `SIGNOFF PASS`, with
30 checks passing, 4 not applicable and the record 21 of 21 (section 14 of
that record). The commits after `262d392` up to the release commit
changed documents and records only. `make ci` passed (10 of 10) on clean clones of `262d392` (19
minutes) and of the release commit `b87fe48` (21 minutes).

Three earlier whole runs did not pass, and each miss was fixed at its
cause (runs/release_1_2.rst sections 1 to 12):

- `dd7d312`: structure (an open scan mux input), crossings (the
  `tx_started` crossing not carried over) and routing (one violation after
  the ECO's last-resort full route) failed. Fixed in `0cef194` and
  `e4844f9`.
- `18a1cc2`: stopped in its ECO route on DRT-1231. A kept wire that
  starts on a gcell line on a pin shape, with the pin's access point on
  the other side of the line, stops the router; from `bbd6c88` the ECO
  routes such nets again.
- `bbd6c88`: hold at FF missed by 0.95 ps on one endpoint after the ECO's
  route, and core_clk skew was 83.3 ps at SS, since the tree's balancing
  of the register file branches did not converge. From `5f8ec3e` the ECO
  can run a second round on its own extracted result, and from `262d392`
  the tree balances each branch by adding and removing measured pads at
  the tap chosen first (macros within the registers' span at the tree
  stage). In the closing run the first round met every slack, so the
  second did not run.

Release 1.2 closes review R26. Its reason runs are the bench runs under
the late synchronizer model (runs/late_sync.rst): on the 1.1 RTL every run
with the model failed about 1 us into a module's stream, and `make
late-r26` keeps R26's original case as a run that must fail:

    BENCH FAIL 20789.831 ns: module 1: valid low in a link cycle without a STOP before it, 142 link cycles after the first flit of its stream, enabled and out of reset

With `TX_FIFO_DEPTH` 12 and the pointer bound, all twelve sign-off runs
pass, eleven of them under the model with their own late seeds, and so do
five more seed sets and one with every change late (72 of 72). The slot
loop of design specification 9.2 now has rows for each pointer resolving
late and for each pointer path, 11.9 ns at worst against 12 entries. The
review of the change (design review section 6) found six more faults; R30
(the receive count, now in edges) and R31 (a pointer bit the bound missed)
are fixed, and R27, R28, R29 and R32 are open (section "Closed and open").

The release keeps the 1.0 outline, notch, pins, pin order and macro
places, so that the chip's top level takes the new LEF in place of the old
one. `signoff/footprint_1_0.def`, written by `scripts/footprint.tcl` from
the 1.0 final database (SHA-256 `2229d88c0370a9c4`), is the start of the
`[frozen]` table that keeps `pins`, `pin_order` and `outline`. A footprint
without the macros could not be read by the frozen check (`start.v holds no
cell in lanner_d2d`), so the start also holds the 20 macros, and the
floorplan check compares their places. The table has no `except =
["spare*"]`, since the check fails an exception that matches no change and
none of the kept kinds counts cells. The spare cells are described in
design specification 11.3 and integration notes section 15. The flow also
writes the GDS without dates, so one database always streams to the same
bytes, and its stage report no longer fails on a clock with no path.

Release 1.2 is commit `b87fe48`, the commit that says "Release 1.2", and
stays buildable from it. A clean checkout rebuilds it, beside the locked
limits:

    git checkout <the "Release 1.2" commit> && SIGNOFF_RECORD=1 make signoff
    signoff run signoff/lanner_d2d.toml --release --out build/signoff_release

The first command takes about three hours on 8 threads and needs about 26
GB for the ECO's detailed route. Its figures are in the table under
"Status". The limits committed at `b87fe48` are those it was signed off
against; the locked limits of release 1.3 add the area and power goals,
which release 1.2 misses. The hand-off views are built by `make views` under
`build/flow/views/` and are not committed; integration notes section 16
says what changed for the chip against release 1.0.

## Release 1.1

Release 1.1 is commit `d7d2060`, the commit that says "Release 1.1". Its
ECO scripts, patches and sign-off configuration named below are in that
commit and no longer at HEAD, since release 1.2 carries the change in its
RTL. A clean checkout of it rebuilds and signs off both 1.0 and 1.1:

    git checkout d7d2060 && SIGNOFF_RECORD=1 make signoff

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

Release 1.0 is commit `a89cfaa`, the commit whose message says so. A clean
checkout of it rebuilds and signs it off, as does the release 1.1 commit
above:

    git checkout a89cfaa && SIGNOFF_RECORD=1 make signoff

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

The target table of release 1.0 is listed below against the closing run at
`94fb1b3`.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Transmit rate, without lag between the modules | 2.5 link cycles per store or less | 2.500 | bench `+test=workload` |
| Receive rate, without lag between the modules | 2.5 link cycles per store or less | 2.499 | bench `+test=workload` |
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
 Its figures come from the
closing run at `94fb1b3`, and the commits between change documents and
records only. On that run's build,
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
R46), the RTL of every unit at full size (`TX_FIFO_DEPTH` 12,
`RX_FIFO_DEPTH` 8), the self-checking testbench with the far-die reference
model (twelve runs, eleven of them under the late synchronizer model), the
Murphi models, constraints for the func and shift modes with the 200 ps
FIFO pointer bound, the flow from synthesis to GDS with scan chains, spare
cells, the planned clock trees and an ECO that routes only the nets it
changed and avoids the router's DRT-1231 stop at its cause, the release
1.0 footprint held by the frozen check, the hand-off views (`make views`),
the integration notes (doc/integration.rst), the per-lane tables
(doc/lane_offsets.rst for 1.0, doc/lane_offsets_1_1.rst to
doc/lane_offsets_1_5.rst for the later releases), the hold buffer
classification (`make hold-table`), the sign-off configurations, the
project's own checks, and review R26. The separate bench `tests/tag_stops`
catches the tracker's tag-compare survivor, which the sign-off count still
lists since that bench is not one of the twelve runs.

Also closed: the sign-off of releases 1.2 and 1.3 (sections "Release 1.2"
and "Release 1.3"), with release 1.3's goals on cell area and power and the
project's aim of fewer than 3,000 hold buffers. Release 1.4's change
(review R27, R29, R33 to R41, `make reset-phase`, `make reset-paths`),
which was built as a metal-only change and never signed off, since the
locked bench of its time wanted valid low at the first falling edge of the
forwarded clock. Release 1.5 carries it in the RTL and is signed off with
the locked bench of interface specification 5.4, together with its ring
node mends (R42 to R46), `tests/disable_reset`, and the store rate against
lag between the modules, measured with two designs back to back
(interface specification 4.8).

Open, each listed in the review table (section 6) and none failing a check:

- R28: the release latency budget leaves out the write pointer's path and
  setup, so at some phases a store leaves up to about 0.21 ns after the
  limit of 11.353 ns, and one edge later again when the last pointer
  change resolves late (12.29 ns under the bench's model). The locked
  figure is the bench's, with no path delay and nominal synchronizers
  (11.349 ns). The fix takes one receive stage out of the pipeline.
- R32: the first-cycle counts after each reset assume nominal resolution of
  the reset synchronizers, which the bench's model does not replace.
- R45 rests on analysis: a zero-delay simulation cannot tear a register,
  so no test shows that a torn status hold is never copied.
- Estimated: every figure that rests on the register files' typical-only
  views (their timing with a 10% derate, power and IR drop).

Noticed and left: the power goal is met by a small margin (168.63 mW
against at most 168.8), since the register files draw 142.2 mW of the
block's power. The transmit window's setup margin at SS is +4.5 ps, the
smallest slack of the block, and the core_clk skew rose to 68.1 ps against
59.9 in release 1.3. Each ECO round routes about 1,330 nets again whose
pins lie away from their access points, because the router draws the same
wires every time. A detailed route of the block takes about 24 GB, so two
layout runs cannot route side by side on this machine (runs/release_1_5.rst
section 5). In release 1.3 the register files ended the tree 15.5 ps before the
flops' mean at SS, against the 20 ps that the tree aims for, since a pad
(about 27 ps) is the step of its balancing, and release 1.5 has not been
measured for it. The sign-off configuration's limit of
100,000 cells is twice the planned size, and release 1.5's final netlist
holds 53,485 logic cells against the planned 50,000. The LEF's outline
polygon sits on an OVERLAP layer that the kit's technology LEF lacks, so
tools warn and drop it while the covers over the L stay. The ECO stage
keeps its margins of 25 ps for setup and 7 ps for hold, and smaller margins
have not been tried. The late synchronizer model reaches the sign-off bench
as a cell model that Verilator reads ahead of the RTL (runs/late_sync.rst),
which rests on the order in which the sign-off command compiles its files,
so `scripts/late_model_used.sh` checks every such run's log. The transmit
unit bench stays at `TX_FIFO_DEPTH` 10, where its planted stop fault shows
at the pins. The tracker's RTL assertion catches the tag-compare mutant in
every bench run, but the sign-off mutants are made in a netlist without
assertions. Five mutant survivors stay listed in runs/mutants.rst, three
of them in the ring node, which `ring_node_tb` catches.

## Use

The tools are those of the machine: Yosys, OpenROAD, Verilator, Icarus
Verilog, rumur (for `make model`, installed from Debian) and the sign-off
command `signoff`, which is the project's sign-off and is needed to judge
anything. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run`: unit benches, `signoff run --only lock,design,bench,mutants,coverage` (the bench runs under the late synchronizer model), the check that the model reached them, `make late`, `make reset-phase` with release 1.3's failing case, `tests/disable_reset/run.sh --fault`, the flow through global placement, the floorplan check and `signoff run --early` |
| `make bench` | the top-level testbench through `signoff run --only design,bench` |
| `make place` | synthesis, floorplan, scan, power grid, placement with the spare cells (`build/flow/`) |
| `make tree`, `make cts` | the planned clock trees, then setup and hold repair |
| `make route`, `make eco`, `make final`, `make gds` | routing, the ECO on the routed database, fill and final views, GDS |
| `make views` | LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC per mode, and the Liberty's comparison with the block's timing |
| `make signoff` | the flow to GDS, the views, `signoff run signoff/lanner_d2d.toml` whole, the project's own checks, the reset and late-resolution runs (hours, outside CI) |
| `make reset-phase`, `make reset-phase-reason` | resets at every phase of `tx_clk` on a source folder (`SRC`) or netlist (`NETLIST`); the second must fail on release 1.3's reset timing, restored on a copy |
| `make reset-paths` | the paths from the transmit reset synchronizer to the launch register, with and without clear arcs, on a final database (`PATHS_DB`) |
| `make own-checks` | lane offsets (writes `LANE_DOC`), clock insertion and skew, SLVT share |
| `make check-floorplan` | the floorplan, footprint, keep-out, pin, macro, scan and layer check |
| `make x-reset`, `make scan-shift` | four-state reset check (the transmit valids unsampled in their first 4 edges of reset, `TX_ASSERT_EDGES`), scan shift through every chain |
| `make hold-table` | every hold buffer of a final database (`HOLD_BUILD`) by the endpoint that it pads and the pass that inserted it, with the clock relation of each chain hop |
| `make hold-slacks`, `make hold-drift` | hold slack of every endpoint at FF on a database, and its change between two such lists |
| `make late-bench`, `make late-r27` | the twelve bench runs and the PHY reset case (review R27) under the late synchronizer model; R27's case on release 1.3's reset timing, which must fail |
| `make late-r26` | release 1.1's transmit FIFO depth under the model: review R26's failing runs, which must fail |
| `make footprint` | writes `signoff/footprint_1_0.def` from the release 1.0 final database only |
| `make model` | the Murphi models (outside CI) |
| `make tag-stops` | the far-die stops after every tag's early flits, with the planted tracker fault that must fail |
| `make back-to-back` | two instances of the design back to back: the store rate against the lag between the modules at two flight times, and a planted egress fault that the bench's store check must find (outside CI) |

`build/` holds every result and is rebuilt by make from committed files.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the register-file macros |
| `tb/` | the top-level testbench and the far-die reference model |
| `tests/` | unit benches, proofs, check benches (among them `tests/disable_reset`), the back-to-back rate bench, planted bad inputs |
| `model/` | Murphi models of the link protocol and the tracker pipeline |
| `sdc/` | constraints for the func and shift modes |
| `flow/` | the flow, one script per stage |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits, the release 1.0 footprint |
| `eco/` | release 1.4's RTL change, now in `rtl/`; it runs with `make eco14` at commit `cbbd7b7` |
| `doc/` | specifications, review table, integration notes, protocol models |
| `runs/` | the run table, run records and the layout picture |
