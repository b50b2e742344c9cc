[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch where each core chain leaves a tile, open while the clock is low, so that the next tile's first flip-flop sees the data half a cycle later"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "every transfer is taken as a single one whatever its burst type, protection is not checked, and sequential and non-sequential transfers are handled alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.apply_acknowledge", "u_cfg_sync.apply_request", "u_cfg_sync.busy_core", "u_cfg_sync.cfg_configured", "u_cfg_sync.done_acknowledge", "u_cfg_sync.done_request", "u_cfg_sync.stream_error"]
reason = "request and acknowledge of the configuration copy and the patch count, and status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "the asynchronous core reset is asserted at once and released through the reset synchronizer, in both modes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.staged_template", "u_ahb_regs.staged_penalty", "u_ahb_regs.staged_passes", "u_ahb_regs.staged_limit", "u_ahb_regs.staged_init_refl", "u_ahb_regs.staged_background"]
to = ["u_cfg_sync.cfg_template", "u_cfg_sync.cfg_penalty", "u_cfg_sync.cfg_passes", "u_cfg_sync.cfg_limit", "u_cfg_sync.cfg_init_refl", "u_cfg_sync.cfg_background"]
reason = "the staged registers are copied only while the synchronized apply request is high, and the fabric refuses staged writes until the copy is acknowledged"
