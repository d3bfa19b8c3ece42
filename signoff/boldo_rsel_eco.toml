include = "signoff/boldo_rsel.limits.toml"
name = "boldo_rsel_eco"
design = "build/release_1_1/src/design.json"
related_clocks = [["clk", "cfg_clk"]]

# The synthesized netlist here is release 1.0's with the patched cones copied in, as the layout holds it.
# Sign-off's equiv check left 523 lane registers undecided against the whole patched synthesis, whose
# multipliers are mapped anew.
[files]
synth = "build/release_1_1/patched/boldo_rsel.v"
def = "build/release_1_1/final/boldo_rsel.def"
gds = "build/release_1_1/final/boldo_rsel.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/boldo_rsel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boldo_rsel_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the core domain, into its own two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the configuration domain, into its own two-stage sync_cell"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into 16 chains after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan lockup latch, open while clk is low, between its last clk flop and the cfg_clk flops that follow; in functional mode its output reaches only a scan input"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "byte-address bits below the 32-bit register word; every register is a whole word, and the interface specification ignores these bits"


# FROZEN LAYOUT
# Release 1.0's ECO-stage database, before fill
[frozen]
start = "build/release_1_1/start/boldo_rsel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = """Removed: the gates of the changed registers' old input cones, which drive nothing once the new cones are in. Moved: start cells shifted by one or two sites (0.054 to 0.108 um) when the ECO stage legalised the hold buffers and resized cells beside them, in the crowded cfg_regs corner and at one SRAM input; their nets are routed again. Resized cells that stayed in place are not listed."""
# 179 removed, 24 moved; written by eco/frozen_except.py from the trial ECO's frozen check
except = [
  '_2674_',
  'hold17135',
  'rebuffer1699',
  'rebuffer170',
  'rebuffer171',
  'rebuffer175',
  'rebuffer176',
  'rebuffer177',
  'rebuffer178',
  'rebuffer180',
  'rebuffer212',
  'rebuffer213',
  'rebuffer214',
  'rebuffer2726',
  'rebuffer4501',
  'rebuffer6104',
  'rebuffer6111',
  'rebuffer7555',
  'rebuffer7753',
  'rebuffer7754',
  'rebuffer7765',
  'rebuffer7766',
  'u_cfg_regs._0579_',
  'u_cfg_regs._0620_',
  'u_cfg_regs._0622_',
  'u_cfg_regs._0623_',
  'u_cfg_regs._0626_',
  'u_cfg_regs._0660_',
  'u_cfg_regs._0663_',
  'u_cfg_regs._0735_',
  'u_cfg_regs._0783_',
  'u_cfg_regs._0801_',
  'u_cfg_regs._0837_',
  'u_cfg_regs._0838_',
  'u_intake._2539_',
  'u_intake._2540_',
  'u_intake._2555_',
  'u_intake._2574_',
  'u_intake._2575_',
  'u_intake._2576_',
  'u_intake._2577_',
  'u_intake._2578_',
  'u_intake._2579_',
  'u_intake._2580_',
  'u_intake._2581_',
  'u_intake._2582_',
  'u_intake._2583_',
  'u_intake._2584_',
  'u_intake._2585_',
  'u_intake._2586_',
  'u_intake._2587_',
  'u_intake._2588_',
  'u_intake._2589_',
  'u_intake._2590_',
  'u_intake._2591_',
  'u_intake._2592_',
  'u_intake._2593_',
  'u_intake._2594_',
  'u_intake._2595_',
  'u_intake._2596_',
  'u_intake._2597_',
  'u_intake._2598_',
  'u_intake._2599_',
  'u_intake._2600_',
  'u_intake._2601_',
  'u_intake._2602_',
  'u_intake._2603_',
  'u_intake._2604_',
  'u_intake._2605_',
  'u_intake._2606_',
  'u_intake._2607_',
  'u_intake._2608_',
  'u_intake._2775_',
  'u_intake._2810_',
  'u_intake._2841_',
  'u_intake._3131_',
  'u_intake._3132_',
  'u_intake._3133_',
  'u_intake._3134_',
  'u_intake._3135_',
  'u_intake._3136_',
  'u_intake._3137_',
  'u_intake._3138_',
  'u_intake._3139_',
  'u_intake._3140_',
  'u_intake._3141_',
  'u_intake._3142_',
  'u_intake._3143_',
  'u_intake._3144_',
  'u_intake._3145_',
  'u_intake._3146_',
  'u_intake._3147_',
  'u_intake._3148_',
  'u_intake._3149_',
  'u_intake._3150_',
  'u_intake._3151_',
  'u_intake._3152_',
  'u_intake._3153_',
  'u_intake._3154_',
  'u_intake._3155_',
  'u_intake._3156_',
  'u_intake._3157_',
  'u_intake._3158_',
  'u_intake._3159_',
  'u_intake._3160_',
  'u_intake._3161_',
  'u_intake._3162_',
  'u_intake._3163_',
  'u_intake._3164_',
  'u_intake._3165_',
  'u_intake._3166_',
  'u_intake._3167_',
  'u_intake._3168_',
  'u_intake._3169_',
  'u_intake._3224_',
  'u_intake._3225_',
  'u_intake._3226_',
  'u_intake._3227_',
  'u_intake._3228_',
  'u_intake._3229_',
  'u_intake._3230_',
  'u_intake._3231_',
  'u_intake._3232_',
  'u_intake._3233_',
  'u_intake._3234_',
  'u_intake._3235_',
  'u_intake._3236_',
  'u_intake._3237_',
  'u_intake._3238_',
  'u_intake._3239_',
  'u_result_out._0886_',
  'u_result_out._0887_',
  'u_result_out._0908_',
  'u_result_out._0909_',
  'u_result_out._0910_',
  'u_result_out._0911_',
  'u_result_out._0912_',
  'u_result_out._0913_',
  'u_result_out._0914_',
  'u_result_out._0915_',
  'u_result_out._0916_',
  'u_result_out._0917_',
  'u_result_out._0918_',
  'u_result_out._0919_',
  'u_result_out._0920_',
  'u_result_out._0921_',
  'u_result_out._0922_',
  'u_result_out._0923_',
  'u_result_out._0924_',
  'u_result_out._0925_',
  'u_result_out._0926_',
  'u_result_out._0927_',
  'u_result_out._0928_',
  'u_result_out._0929_',
  'u_result_out._0930_',
  'u_result_out._0931_',
  'u_result_out._0932_',
  'u_result_out._0933_',
  'u_result_out._0934_',
  'u_result_out._0938_',
  'u_result_out._0939_',
  'u_result_out._1049_',
  'u_result_out._1050_',
  'u_result_out._1051_',
  'u_result_out._1052_',
  'u_result_out._1053_',
  'u_result_out._1054_',
  'u_result_out._1055_',
  'u_result_out._1056_',
  'u_result_out._1057_',
  'u_result_out._1058_',
  'u_result_out._1059_',
  'u_result_out._1060_',
  'u_result_out._1061_',
  'u_result_out._1062_',
  'u_result_out._1063_',
  'u_result_out._1064_',
  'u_result_out._1065_',
  'u_result_out._1066_',
  'hold11736',
  'hold13166',
  'hold13167',
  'hold13177',
  'hold13178',
  'hold13189',
  'hold13190',
  'hold13626',
  'hold16601',
  'hold17457',
  'rebuffer3207',
  'u_cfg_regs._0545_',
  'u_cfg_regs._0588_',
  'u_cfg_regs._0605_',
  'u_cfg_regs._0610_',
  'u_cfg_regs._0632_',
  'u_cfg_regs._0712_',
  'u_cfg_regs._0752_',
  'u_cfg_regs._0754_',
  'u_cfg_regs._0825_',
  'u_cfg_regs._0826_',
  'u_cfg_regs.w_data_port\[24\]$_DFF_P_',
  'u_cfg_regs.w_data_port\[25\]$_DFF_P_',
  'u_cfg_regs.w_data_port\[4\]$_DFF_P_',
]

# ECO GOALS
# From the trial ECO of release 1.1 on a copy of release 1.0's database, with the derivation in the run
# record: 413 cells added, 179 removed, 967 nets routed again, each with 10% for the repair.
[[goal]]
figure = "cells_added"
max = 455

[[goal]]
figure = "cells_removed"
max = 197

[[goal]]
figure = "nets_rerouted"
max = 1064
