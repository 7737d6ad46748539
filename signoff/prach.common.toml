# Sign-off settings that every release and grade shares: macros, scan and crossings

# macros: kit views, own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement"

# lockup latches that the scan stitching adds where a chain passes from reg_clk to core_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the reg_clk and core_clk parts of the scan chains that hold both (three chains in run R17), one for each such chain"

# the register map ignores the byte offset and holds no field in the top four data bits
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "addresses are of 32-bit registers and no register has a field above bit 27"

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.acknowledge", "u_reg_port.core_request"]
reason = "four-phase request and acknowledge levels, each through a three-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write", "u_reg_port.core_address", "u_reg_port.core_wdata"]
to = ["u_reg_file.sampled_write", "u_reg_file.sampled_word", "u_reg_file.sampled_wdata"]
gated_by = ["u_reg_file.u_request_sync.stage3"]
reason = "the fields hold from the request until the acknowledge falls, and the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata"]
to = ["u_reg_port.reg_rdata"]
gated_by = ["u_reg_port.u_acknowledge_sync.stage3"]
reason = "read data holds while the acknowledge is high, and the port takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_reset_sync.stage3"]
reason = "asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2", "u_reg_reset_sync.stage3"]
reason = "asynchronous register-port reset into its reset synchronizer"
