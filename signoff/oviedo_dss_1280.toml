include = "signoff/oviedo_dss_1280.limits.toml"
design = "grade/design.json"

# Release 1.2 at 1.28 GHz, a drop-in for its outline, pins and supply grid
[files]
synth = "build/oviedo_dss_1280/synth/1_2_yosys.v"
odb = "build/oviedo_dss_1280/final/final.odb"
gds = "build/oviedo_dss_1280/final/final.gds"

[frozen]
start = "build/oviedo_dss_eco/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a speed grade of release 1.2 that a top swaps in for it, so the outline, the pins in their order and the M8 and M9 supply grid stay as 1.2 has them"

# Hand-off views of the grade, written from its final database with
# numbered port constraints
[[rebuilt]]
committed = "views/1.3/*.lef"
built = "build/oviedo_dss_1280/views/*.lef"

[[rebuilt]]
committed = "views/1.3/*.lib"
built = "build/oviedo_dss_1280/views/*.lib"

[[rebuilt]]
committed = "views/1.3/*.sdc"
built = "build/oviedo_dss_1280/views/*.sdc"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/oviedo_dss_1280/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oviedo_dss_1280/shift.sdc"]

# The project's own checks, each seen to fail on a planted fault
[[fault]]
name = "enable_without_reset"
patch = "tests/faults/enable_without_reset.patch"
command = "make grade-fourstate"
says = "FOURSTATE FAIL"

[[fault]]
name = "counter_count_wins"
patch = "tests/faults/counter_count_wins.patch"
command = "make grade-csr-test"
says = "CSR_CLEAR FAIL"

# Inputs that the interface accepts and ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "HBURST and HPROT carry nothing this slave uses, and HTRANS[0] only tells IDLE from BUSY, which get the same answer"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after synthesis; scan_en is low in functional operation"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_out"]
reason = "the core reset is asserted at once and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.meta", "u_fabric_reset.rst_out"]
reason = "the fabric reset is asserted at once and released through the fabric domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb_bridge.u_core_up_sync.meta"]
reason = "the bridge sees the core reset state as a level through a two-flop synchronizer on fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.core_ack"]
reason = "request and acknowledge of the four-phase handshake, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.hold_addr", "u_ahb_bridge.creq_write", "u_ahb_bridge.creq_wdata"]
reason = "address, direction and write data are held while the request is high, and the core side takes them only after it has seen the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.core_rdata", "u_ahb_bridge.core_error"]
reason = "read data and error bit are held while the acknowledge is high, and the fabric side takes them only after it has seen the synchronized acknowledge"
