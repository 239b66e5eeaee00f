# Release 1.1, the sequence-restart ECO on release 1.0.3's final database:
# everything but the name, the frozen table and the goals, shared with its
# BIST workload run. Modes, corners, macros, crossings and exceptions are the
# base's.
include = "signoff/zionsville.limits.toml"
design = "eco/restart/design.json"
patience = 4

[files]
synth = "build/zionsville_restart/synth/synth.v"
odb = "build/zionsville_restart/final/final.odb"
gds = "build/zionsville_restart/final/final.gds"

[[mode]]
name = "func"
sdc = ["flow/zionsville/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/zionsville/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/zionsville/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# IO pad views for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous chip reset: asserts the chip reset synchronizer directly and is released through its two stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so rst_n reaches every register's reset directly; it is held high during shift and capture"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.chip_reset_sync.stage_2", "u_core.u_clock_reset.bist_sync.stage_2", "u_core.u_config_regs.video_reset_pulse"]
reason = "video reset: asserted from the core domain (chip reset, BIST run, CONTROL soft reset) straight into the video reset synchronizer, released on vid_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.video_reset_sync.stage_2"]
reason = "release of the video reset, resynchronized into the core clock so the pixel FIFO's read side leaves reset after its write side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_video_ingest.fifo.write_counter.gray"]
reason = "Gray-coded write pointer of the pixel FIFO: one bit changes per write, so its two-stage synchronizers never see two bits move"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_video_ingest.fifo.entry"]
reason = "pixel FIFO words, read into the core only once the synchronized write pointer has passed them and held until then"

# OUTPUT PADS AT THE BOARD LOAD
[[timing.macro_pin]]
name = ["pad_tx_clk/pad", "pad_tx_en/pad", "north*.pad_tx_d/pad", "pad_link_clk/pad", "pad_bist_done/pad", "pad_bist_fail/pad", "pad_stat_video/pad"]
reason = "the board's 5 pF on every output is above sg13g2_IOPadOut16mA's Liberty limit of 2.1 pF but inside its delay tables, which reach 15 pF"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["vid_g"]
stage = "layout"
reason = "scan flops and the eight chains are added in the flow after synthesis; the chains enter on the functional vid_g pads and end on the tx_d output registers"

# DECKS
# The kit's main rules, its extra rules and its density rules run on every
# sign-off. The extra rules (sg13g2_maximal.drc) hold the fill rules, such as
# M3Fil.b, that the main deck lacks; they take over an hour on this die.
[decks]
extra_rules = true
