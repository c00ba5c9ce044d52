# ----------------------------------------------------------------------------
# lanner_d2d_common.toml : modes, macros, scan and crossings of every release
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/lanner_d2d.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/lanner_d2d.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_port_a.u_rx_fifo.wr_gray", "u_port_a.u_rx_fifo.rd_gray", "u_port_a.u_rx_fifo.rd_position[3]",
          "u_port_a.u_tx_fifo.wr_gray", "u_port_a.u_tx_fifo.rd_gray",
          "u_port_b.u_rx_fifo.wr_gray", "u_port_b.u_rx_fifo.rd_gray", "u_port_b.u_rx_fifo.rd_position[3]",
          "u_port_b.u_tx_fifo.wr_gray", "u_port_b.u_tx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step. At RX_FIFO_DEPTH 8 the top Gray bit equals the top position bit, and synthesis keeps one flop for both (rd_position[3])."

# Ring node handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.control_tx_disable", "u_ring.restart_request", "u_ring.u_restart_sync.sync_out",
          "u_ring.snapshot_request", "u_ring.snapshot_seen"]
reason = "Each is a level held for many cycles. The CONTROL bits are independent module enables, and restart_request and snapshot_request each form a four-phase handshake with their acknowledges."

# PHY resets into core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["phy_a_rst_n", "phy_b_rst_n"]
to     = ["u_port_a.u_phy_rst_sync.sync_meta", "u_port_b.u_phy_rst_sync.sync_meta"]
reason = "The PHY reset enters core_clk as data, so the core side sees both of its edges at a clock edge and clears the module synchronously."

# Reset release
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_a_rst_n", "phy_b_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "Asserted asynchronously and released through a reset_sync in each domain (u_core_rst, u_port_a/b.u_rx_rst and u_tx_rst, u_ring.u_ring_rst)."

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "phy_a_rst_n", "phy_b_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "In shift, scan_mode holds every synchronized reset inactive, and the reset_sync flops are kept out of the chains."

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_port_a.u_rx_fifo.storage", "u_port_b.u_rx_fifo.storage"]
to     = ["u_port_a.rx_out_flit", "u_port_a.rx_out_gap", "u_port_b.rx_out_flit", "u_port_b.rx_out_gap"]
reason = "The output register loads an entry only after its write pointer has passed u_wr_gray_sync and the extra read stage, so the word has been stable for at least two core_clk edges."

[[crossing]]
scheme = "qualified"
from   = ["u_port_a.u_tx_fifo.storage", "u_port_b.u_tx_fifo.storage"]
to     = ["u_port_a.tx_launch_data", "u_port_b.tx_launch_data"]
reason = "The launch register loads an entry only after its write pointer has passed u_wr_gray_sync into tx_clk, so the word is stable when read."

[[crossing]]
scheme = "qualified"
from   = ["u_port_a.u_tx_fifo.storage", "u_port_b.u_tx_fifo.storage"]
to     = ["u_port_a.tx_started", "u_port_b.tx_started"]
reason = "tx_started takes the kind bits of the FIFO word only in a cycle in which tx_read takes that word, after its write pointer has passed u_wr_gray_sync into tx_clk, so the word is stable when read, as for tx_launch_data."

# Status snapshot
[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot_hold"]
to     = ["u_ring.snapshot_shadow"]
reason = "snapshot_hold loads only while snapshot_request, its acknowledge and snapshot_loaded are all low, and the request rises one core_clk cycle after the load. The shadow loads at the rising request, and the acknowledge falls only after the request has fallen, so the hold is stable while it is copied. A core reset freezes the hold and clears snapshot_loaded before a torn load can raise the request, and a request that the reset clears copies nothing."

# Node address
[[crossing]]
scheme = "static"
from   = ["ring_node_id"]
reason = "Static strap of the node address (Lanner-D2D interface specification, section 2.1), which is not changed while the ring runs."

# ----------------------------------------------------------------------------
# Pin-timed registers
# ----------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_port_a.rx_capture_*", "u_port_b.rx_capture_*"]
reason = "The receive capture flops are timed against the forwarded clock at the pin and sit on their own branch of the module's local tree, about 60 ps ahead of the module's mean, so that the FIFO storage behind its clock gates stays within the 80 ps skew."

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The late-resolution synchronizer model, which the bench runs select by
# plusargs. The file also holds the kit hold buffer of clock_delay, and that
# cell is what brings it into the bench builds: a model file is compiled,
# ahead of the RTL, only for a cell that the sources use and do not define.
# Its sync_2ff then stands in for the RTL's, in the bench, coverage and
# mutant builds alike. The flat netlists have no sync_2ff, so gate-level
# runs use only the buffer and keep their synchronizers nominal.
[sim]
models = ["tests/late_sync/sync_2ff_late.sv"]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "sync_2ff"
reason = "The bench builds simulate the late-resolution model in place of this module, so a mutant drawn in it would never be simulated."
