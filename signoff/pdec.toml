# Kirk-PDEC sign-off configuration

include = "signoff/pdec.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/pdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_shift.sdc"]

# SRAM macros with the project's behavioural models

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# Unused bus inputs

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
         "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
         "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
         "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
         "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "LADDER is the only writable register and holds two bits, and only htrans[1] tells an access from IDLE or BUSY"

# Resets

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester drives both resets in step with the shift clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset input enters only its own two-flop reset synchronizer, which synchronizes assertion and release"

# Register handshake

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.request_reg"]
reason = "four-phase request level from the fabric, synchronized in the decoder domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_reg"]
reason = "four-phase acknowledge level from the decoder, synchronized in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.request_index", "u_fabric.request_write", "u_fabric.request_data"]
reason = "request data is loaded with the rising request and held until the acknowledge has fallen, and the decoder reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_data"]
reason = "read data is loaded before the acknowledge rises and held until the request falls, and the fabric loads it only on the synchronized acknowledge"

# Reset status bits

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_sync.stage_2", "u_fabric_reset_sync.u_sync.stage_2"]
reason = "each domain's reset state, a level held for the minimum reset length, synchronized into the other domain"

# Hand-off views
# make install-views copies the checked abstract and models into views/, and each new build must give them again.

[[rebuilt]]
committed = "views/pdec.lef"
built = "build/flow/views/pdec.lef"

[[rebuilt]]
committed = "views/pdec_SS.lib"
built = "build/flow/views/pdec_SS.lib"

[[rebuilt]]
committed = "views/pdec_TT.lib"
built = "build/flow/views/pdec_TT.lib"

[[rebuilt]]
committed = "views/pdec_FF.lib"
built = "build/flow/views/pdec_FF.lib"
