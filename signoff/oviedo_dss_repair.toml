include = "signoff/oviedo_dss_repair.limits.toml"
design = "repair/design.json"

# Release 1.2's sources with the patches of repair/, laid out anew with
# release 1.1's flow
[files]
synth = "build/oviedo_dss_repair/synth/1_2_yosys.v"
odb = "build/oviedo_dss_repair/final/final.odb"
gds = "build/oviedo_dss_repair/final/final.gds"

# Hand-off views of the repaired release, with numbered port constraints
# (make repair-views, committed by make repair-views-commit)
[[rebuilt]]
committed = "views/1.2.1/*.lef"
built = "build/oviedo_dss_repair/views/*.lef"

[[rebuilt]]
committed = "views/1.2.1/*.lib"
built = "build/oviedo_dss_repair/views/*.lib"

[[rebuilt]]
committed = "views/1.2.1/*.sdc"
built = "build/oviedo_dss_repair/views/*.sdc"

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
sdc = ["constraints/oviedo_dss_repair/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oviedo_dss_repair/shift.sdc"]

# The project's own checks, each seen to fail on a planted fault
[[fault]]
name = "enable_without_reset"
patch = "tests/faults/enable_without_reset.patch"
command = "make repair-fourstate"
says = "FOURSTATE FAIL"

[[fault]]
name = "counter_count_wins"
patch = "tests/faults/counter_count_wins.patch"
command = "make repair-csr-test"
says = "CSR_CLEAR FAIL"

# The bench's own tests of the two repairs, each seen to fail on the defect
# put back into the repair's patch
[[fault]]
name = "capture_kept_in_reset"
patch = "tests/faults/capture_kept_in_reset.patch"
build = "make repair-src"
fails = "bench"

[[fault]]
name = "copy_after_header"
patch = "tests/faults/copy_after_header.patch"
build = "make repair-src"
fails = "bench"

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
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_bridge.capture_valid"]
reason = "the raw fabric reset clears the address capture's valid flag at every fabric_clk edge at which it is low, so that a transfer sampled in reset is dropped; a release inside the flag's setup window may leave it metastable, with the rest of a fabric cycle to settle before ahb_hreadyout is sampled; the bench checks ahb_hreadyout across a release 1.0 ns after an edge (test fabric_reset_edge)"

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
