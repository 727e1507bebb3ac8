include = "signoff/iarb_fast.limits.toml"
design = "design.json"
# the timing audit walks 2,007 ports one at a time and took about 40 minutes a mode
patience = 4

[files]
synth = "build/synth/iarb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops after the floorplan and stitches 17 chains after global placement; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets that reach only the two-stage reset synchronizers u_rst_core, u_rst_ring and u_sync.u_link_reset; shift mode holds both inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.cfg_toggle", "u_sync.status_seen"]
reason = "request toggle of the configuration handshake and acknowledge toggle of the status handshake, each into clk through a two-stage synchronizer cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync.status_toggle", "u_sync.cfg_seen"]
reason = "request toggle of the status handshake and acknowledge toggle of the configuration handshake, each into ring_clk through a two-stage synchronizer cell"

[[crossing]]
scheme = "qualified"
from = ["u_sync.cfg_hold"]
reason = "starvation bound and QUIESCE held from the request toggle until the acknowledge, loaded into the core only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_sync.status_hold"]
reason = "overflow bits, flit count and IDLE held from the request toggle until the acknowledge, loaded into the ring copies only when the synchronized toggle changes"

[frozen]
start = "build/flow/12_repeater_eco.def"
keep = ["placement", "pins", "pin_order", "outline", "ports"]
except = ["u_rst_core.rst_n_sync$_DFF_PN0_", "u_rst_ring.rst_n_sync$_DFF_PN0_", "u_sync.u_link_reset.rst_n_sync$_DFF_PN0_", "_046820_", "_046821_", "_046822_", "_046823_", "_046824_", "_046825_", "_046826_"]
reason = "the layout is release 2.4's, rebuilt from the base sources by the stages up to the repeater ECO, with the reset fix and five repeaters placed and routed on it by the reset ECO stage; the cells listed are the three second stages of the reset synchronizers, now scan flops, and the seven output gates, now NOR3 gates, that its change list replaces (eco/reset_fix/changes.txt)"

