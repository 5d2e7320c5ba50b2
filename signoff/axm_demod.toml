# Axminster-DEMOD sign-off configuration, following the implementation

include = "signoff/axm_demod.limits.toml"
design  = "design.json"

[files]
synth = "build/axm_demod/synth/axm_demod.v"
def   = "build/axm_demod/final/axm_demod.def"
gds   = "build/axm_demod/final/axm_demod.gds"

# SRAMs, with the kit's views
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Modes on one layout
[[mode]]
name = "plan_a"
sdc  = ["constraints/plan_a.sdc"]

[[mode]]
name = "plan_b"
sdc  = ["constraints/plan_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# The kit's main rules; its extra rules are left to the release run, as the
# command allows for blocks of over 10,000 cells.
[decks]
extra_rules = false

# Scan flops, chains and their ports come with the layout; functional mode
# holds the scan enable low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Power on the workload's activity, fed at the chip's TopMetal2 straps
[power]
# Feed points: the block's TopMetal1 straps under the chip's TopMetal2 straps of
# 15 um at 100 um for each net, written by scripts/feed_points.py from axm_demod.def
sources.VDD = [
    ["TopMetal1", 95.76, 50], ["TopMetal1", 171.36, 50], ["TopMetal1", 246.96, 50], ["TopMetal1", 322.56, 50], ["TopMetal1", 398.16, 50], ["TopMetal1", 473.76, 50], ["TopMetal1", 549.36, 50], ["TopMetal1", 624.96, 50], ["TopMetal1", 700.56, 50], ["TopMetal1", 776.16, 50], ["TopMetal1", 851.76, 50], ["TopMetal1", 927.36, 50], ["TopMetal1", 1002.96, 50], ["TopMetal1", 1078.56, 50], ["TopMetal1", 1154.16, 50], ["TopMetal1", 1229.76, 50], ["TopMetal1", 1305.36, 50], ["TopMetal1", 1380.96, 50], ["TopMetal1", 1456.56, 50], ["TopMetal1", 1532.16, 50], ["TopMetal1", 1607.76, 50], ["TopMetal1", 1683.36, 50], ["TopMetal1", 1758.96, 50], ["TopMetal1", 1834.56, 50], ["TopMetal1", 1910.16, 50], ["TopMetal1", 1985.76, 50], ["TopMetal1", 2061.36, 50], ["TopMetal1", 2136.96, 50], ["TopMetal1", 2212.56, 50], ["TopMetal1", 2288.16, 50], ["TopMetal1", 2363.76, 50], ["TopMetal1", 2439.36, 50], ["TopMetal1", 2514.96, 50], ["TopMetal1", 2590.56, 50], ["TopMetal1", 2666.16, 50], ["TopMetal1", 2741.76, 50], ["TopMetal1", 2817.36, 50], ["TopMetal1", 2892.96, 50], ["TopMetal1", 2968.56, 50], ["TopMetal1", 3044.16, 50], ["TopMetal1", 3119.76, 50], ["TopMetal1", 3195.36, 50], ["TopMetal1", 3270.96, 50], ["TopMetal1", 3346.56, 50], ["TopMetal1", 3422.16, 50], ["TopMetal1", 3497.76, 50], ["TopMetal1", 3573.36, 50], ["TopMetal1", 3648.96, 50], ["TopMetal1", 3724.56, 50], ["TopMetal1", 3800.16, 50], ["TopMetal1", 3875.76, 50], ["TopMetal1", 3951.36, 50], ["TopMetal1", 4026.96, 50], ["TopMetal1", 4102.56, 50], ["TopMetal1", 4178.16, 50], ["TopMetal1", 4253.76, 50],
    ["TopMetal1", 95.76, 150], ["TopMetal1", 171.36, 150], ["TopMetal1", 246.96, 150], ["TopMetal1", 322.56, 150], ["TopMetal1", 398.16, 150], ["TopMetal1", 473.76, 150], ["TopMetal1", 549.36, 150], ["TopMetal1", 624.96, 150], ["TopMetal1", 700.56, 150], ["TopMetal1", 776.16, 150], ["TopMetal1", 851.76, 150], ["TopMetal1", 927.36, 150], ["TopMetal1", 1002.96, 150], ["TopMetal1", 1078.56, 150], ["TopMetal1", 1154.16, 150], ["TopMetal1", 1229.76, 150], ["TopMetal1", 1305.36, 150], ["TopMetal1", 1380.96, 150], ["TopMetal1", 1456.56, 150], ["TopMetal1", 1532.16, 150], ["TopMetal1", 1607.76, 150], ["TopMetal1", 1683.36, 150], ["TopMetal1", 1758.96, 150], ["TopMetal1", 1834.56, 150], ["TopMetal1", 1910.16, 150], ["TopMetal1", 1985.76, 150], ["TopMetal1", 2061.36, 150], ["TopMetal1", 2136.96, 150], ["TopMetal1", 2212.56, 150], ["TopMetal1", 2288.16, 150], ["TopMetal1", 2363.76, 150], ["TopMetal1", 2439.36, 150], ["TopMetal1", 2514.96, 150], ["TopMetal1", 2590.56, 150], ["TopMetal1", 2666.16, 150], ["TopMetal1", 2741.76, 150], ["TopMetal1", 2817.36, 150], ["TopMetal1", 2892.96, 150], ["TopMetal1", 2968.56, 150], ["TopMetal1", 3044.16, 150], ["TopMetal1", 3119.76, 150], ["TopMetal1", 3195.36, 150], ["TopMetal1", 3270.96, 150], ["TopMetal1", 3346.56, 150], ["TopMetal1", 3422.16, 150], ["TopMetal1", 3497.76, 150], ["TopMetal1", 3573.36, 150], ["TopMetal1", 3648.96, 150], ["TopMetal1", 3724.56, 150], ["TopMetal1", 3800.16, 150], ["TopMetal1", 3875.76, 150], ["TopMetal1", 3951.36, 150], ["TopMetal1", 4026.96, 150], ["TopMetal1", 4102.56, 150], ["TopMetal1", 4178.16, 150], ["TopMetal1", 4253.76, 150],
    ["TopMetal1", 95.76, 250], ["TopMetal1", 171.36, 250], ["TopMetal1", 246.96, 250], ["TopMetal1", 322.56, 250], ["TopMetal1", 398.16, 250], ["TopMetal1", 473.76, 250], ["TopMetal1", 549.36, 250], ["TopMetal1", 624.96, 250], ["TopMetal1", 700.56, 250], ["TopMetal1", 776.16, 250], ["TopMetal1", 851.76, 250], ["TopMetal1", 927.36, 250], ["TopMetal1", 1002.96, 250], ["TopMetal1", 1078.56, 250], ["TopMetal1", 1154.16, 250], ["TopMetal1", 1229.76, 250], ["TopMetal1", 1305.36, 250], ["TopMetal1", 1380.96, 250], ["TopMetal1", 1456.56, 250], ["TopMetal1", 1532.16, 250], ["TopMetal1", 1607.76, 250], ["TopMetal1", 1683.36, 250], ["TopMetal1", 1758.96, 250], ["TopMetal1", 1834.56, 250], ["TopMetal1", 1910.16, 250], ["TopMetal1", 1985.76, 250], ["TopMetal1", 2061.36, 250], ["TopMetal1", 2136.96, 250], ["TopMetal1", 2212.56, 250], ["TopMetal1", 2288.16, 250], ["TopMetal1", 2363.76, 250], ["TopMetal1", 2439.36, 250], ["TopMetal1", 2514.96, 250], ["TopMetal1", 2590.56, 250], ["TopMetal1", 2666.16, 250], ["TopMetal1", 2741.76, 250], ["TopMetal1", 2817.36, 250], ["TopMetal1", 2892.96, 250], ["TopMetal1", 2968.56, 250], ["TopMetal1", 3044.16, 250], ["TopMetal1", 3119.76, 250], ["TopMetal1", 3195.36, 250], ["TopMetal1", 3270.96, 250], ["TopMetal1", 3346.56, 250], ["TopMetal1", 3422.16, 250], ["TopMetal1", 3497.76, 250], ["TopMetal1", 3573.36, 250], ["TopMetal1", 3648.96, 250], ["TopMetal1", 3724.56, 250], ["TopMetal1", 3800.16, 250], ["TopMetal1", 3875.76, 250], ["TopMetal1", 3951.36, 250], ["TopMetal1", 4026.96, 250], ["TopMetal1", 4102.56, 250], ["TopMetal1", 4178.16, 250], ["TopMetal1", 4253.76, 250],
    ["TopMetal1", 95.76, 350], ["TopMetal1", 171.36, 350], ["TopMetal1", 246.96, 350], ["TopMetal1", 322.56, 350], ["TopMetal1", 398.16, 350], ["TopMetal1", 473.76, 350], ["TopMetal1", 549.36, 350], ["TopMetal1", 624.96, 350], ["TopMetal1", 700.56, 350], ["TopMetal1", 776.16, 350], ["TopMetal1", 851.76, 350], ["TopMetal1", 927.36, 350], ["TopMetal1", 1002.96, 350], ["TopMetal1", 1078.56, 350], ["TopMetal1", 1154.16, 350], ["TopMetal1", 1229.76, 350], ["TopMetal1", 1305.36, 350], ["TopMetal1", 1380.96, 350], ["TopMetal1", 1456.56, 350], ["TopMetal1", 1532.16, 350], ["TopMetal1", 1607.76, 350], ["TopMetal1", 1683.36, 350], ["TopMetal1", 1758.96, 350], ["TopMetal1", 1834.56, 350], ["TopMetal1", 1910.16, 350], ["TopMetal1", 1985.76, 350], ["TopMetal1", 2061.36, 350], ["TopMetal1", 2136.96, 350], ["TopMetal1", 2212.56, 350], ["TopMetal1", 2288.16, 350], ["TopMetal1", 2363.76, 350], ["TopMetal1", 2439.36, 350], ["TopMetal1", 2514.96, 350], ["TopMetal1", 2590.56, 350], ["TopMetal1", 2666.16, 350], ["TopMetal1", 2741.76, 350], ["TopMetal1", 2817.36, 350], ["TopMetal1", 2892.96, 350], ["TopMetal1", 2968.56, 350], ["TopMetal1", 3044.16, 350], ["TopMetal1", 3119.76, 350], ["TopMetal1", 3195.36, 350], ["TopMetal1", 3270.96, 350], ["TopMetal1", 3346.56, 350], ["TopMetal1", 3422.16, 350], ["TopMetal1", 3497.76, 350], ["TopMetal1", 3573.36, 350], ["TopMetal1", 3648.96, 350], ["TopMetal1", 3724.56, 350], ["TopMetal1", 3800.16, 350], ["TopMetal1", 3875.76, 350], ["TopMetal1", 3951.36, 350], ["TopMetal1", 4026.96, 350], ["TopMetal1", 4102.56, 350], ["TopMetal1", 4178.16, 350], ["TopMetal1", 4253.76, 350],
    ["TopMetal1", 95.76, 450], ["TopMetal1", 171.36, 450], ["TopMetal1", 246.96, 450], ["TopMetal1", 322.56, 450], ["TopMetal1", 398.16, 450], ["TopMetal1", 473.76, 450], ["TopMetal1", 549.36, 450], ["TopMetal1", 624.96, 450], ["TopMetal1", 700.56, 450], ["TopMetal1", 776.16, 450], ["TopMetal1", 851.76, 450], ["TopMetal1", 927.36, 450], ["TopMetal1", 1002.96, 450], ["TopMetal1", 1078.56, 450], ["TopMetal1", 1154.16, 450], ["TopMetal1", 1229.76, 450], ["TopMetal1", 1305.36, 450], ["TopMetal1", 1380.96, 450], ["TopMetal1", 1456.56, 450], ["TopMetal1", 1532.16, 450], ["TopMetal1", 1607.76, 450], ["TopMetal1", 1683.36, 450], ["TopMetal1", 1758.96, 450], ["TopMetal1", 1834.56, 450], ["TopMetal1", 1910.16, 450], ["TopMetal1", 1985.76, 450], ["TopMetal1", 2061.36, 450], ["TopMetal1", 2136.96, 450], ["TopMetal1", 2212.56, 450], ["TopMetal1", 2288.16, 450], ["TopMetal1", 2363.76, 450], ["TopMetal1", 2439.36, 450], ["TopMetal1", 2514.96, 450], ["TopMetal1", 2590.56, 450], ["TopMetal1", 2666.16, 450], ["TopMetal1", 2741.76, 450], ["TopMetal1", 2817.36, 450], ["TopMetal1", 2892.96, 450], ["TopMetal1", 2968.56, 450], ["TopMetal1", 3044.16, 450], ["TopMetal1", 3119.76, 450], ["TopMetal1", 3195.36, 450], ["TopMetal1", 3270.96, 450], ["TopMetal1", 3346.56, 450], ["TopMetal1", 3422.16, 450], ["TopMetal1", 3497.76, 450], ["TopMetal1", 3573.36, 450], ["TopMetal1", 3648.96, 450], ["TopMetal1", 3724.56, 450], ["TopMetal1", 3800.16, 450], ["TopMetal1", 3875.76, 450], ["TopMetal1", 3951.36, 450], ["TopMetal1", 4026.96, 450], ["TopMetal1", 4102.56, 450], ["TopMetal1", 4178.16, 450], ["TopMetal1", 4253.76, 450],
    ["TopMetal1", 95.76, 550], ["TopMetal1", 171.36, 550], ["TopMetal1", 246.96, 550], ["TopMetal1", 322.56, 550], ["TopMetal1", 398.16, 550], ["TopMetal1", 473.76, 550], ["TopMetal1", 549.36, 550], ["TopMetal1", 624.96, 550], ["TopMetal1", 700.56, 550], ["TopMetal1", 776.16, 550], ["TopMetal1", 851.76, 550], ["TopMetal1", 927.36, 550], ["TopMetal1", 1002.96, 550], ["TopMetal1", 1078.56, 550], ["TopMetal1", 1154.16, 550], ["TopMetal1", 1229.76, 550], ["TopMetal1", 1305.36, 550], ["TopMetal1", 1380.96, 550], ["TopMetal1", 1456.56, 550], ["TopMetal1", 1532.16, 550], ["TopMetal1", 1607.76, 550], ["TopMetal1", 1683.36, 550], ["TopMetal1", 1758.96, 550], ["TopMetal1", 1834.56, 550], ["TopMetal1", 1910.16, 550], ["TopMetal1", 1985.76, 550], ["TopMetal1", 2061.36, 550], ["TopMetal1", 2136.96, 550], ["TopMetal1", 2212.56, 550], ["TopMetal1", 2288.16, 550], ["TopMetal1", 2363.76, 550], ["TopMetal1", 2439.36, 550], ["TopMetal1", 2514.96, 550], ["TopMetal1", 2590.56, 550], ["TopMetal1", 2666.16, 550], ["TopMetal1", 2741.76, 550], ["TopMetal1", 2817.36, 550], ["TopMetal1", 2892.96, 550], ["TopMetal1", 2968.56, 550], ["TopMetal1", 3044.16, 550], ["TopMetal1", 3119.76, 550], ["TopMetal1", 3195.36, 550], ["TopMetal1", 3270.96, 550], ["TopMetal1", 3346.56, 550], ["TopMetal1", 3422.16, 550], ["TopMetal1", 3497.76, 550], ["TopMetal1", 3573.36, 550], ["TopMetal1", 3648.96, 550], ["TopMetal1", 3724.56, 550], ["TopMetal1", 3800.16, 550], ["TopMetal1", 3875.76, 550], ["TopMetal1", 3951.36, 550], ["TopMetal1", 4026.96, 550], ["TopMetal1", 4102.56, 550], ["TopMetal1", 4178.16, 550], ["TopMetal1", 4253.76, 550],
    ["TopMetal1", 95.76, 650], ["TopMetal1", 171.36, 650], ["TopMetal1", 246.96, 650], ["TopMetal1", 322.56, 650], ["TopMetal1", 398.16, 650], ["TopMetal1", 473.76, 650], ["TopMetal1", 549.36, 650], ["TopMetal1", 624.96, 650], ["TopMetal1", 700.56, 650], ["TopMetal1", 776.16, 650], ["TopMetal1", 851.76, 650], ["TopMetal1", 927.36, 650], ["TopMetal1", 1002.96, 650], ["TopMetal1", 1078.56, 650], ["TopMetal1", 1154.16, 650], ["TopMetal1", 1229.76, 650], ["TopMetal1", 1305.36, 650], ["TopMetal1", 1380.96, 650], ["TopMetal1", 1456.56, 650], ["TopMetal1", 1532.16, 650], ["TopMetal1", 1607.76, 650], ["TopMetal1", 1683.36, 650], ["TopMetal1", 1758.96, 650], ["TopMetal1", 1834.56, 650], ["TopMetal1", 1910.16, 650], ["TopMetal1", 1985.76, 650], ["TopMetal1", 2061.36, 650], ["TopMetal1", 2136.96, 650], ["TopMetal1", 2212.56, 650], ["TopMetal1", 2288.16, 650], ["TopMetal1", 2363.76, 650], ["TopMetal1", 2439.36, 650], ["TopMetal1", 2514.96, 650], ["TopMetal1", 2590.56, 650], ["TopMetal1", 2666.16, 650], ["TopMetal1", 2741.76, 650], ["TopMetal1", 2817.36, 650], ["TopMetal1", 2892.96, 650], ["TopMetal1", 2968.56, 650], ["TopMetal1", 3044.16, 650], ["TopMetal1", 3119.76, 650], ["TopMetal1", 3195.36, 650], ["TopMetal1", 3270.96, 650], ["TopMetal1", 3346.56, 650], ["TopMetal1", 3422.16, 650], ["TopMetal1", 3497.76, 650], ["TopMetal1", 3573.36, 650], ["TopMetal1", 3648.96, 650], ["TopMetal1", 3724.56, 650], ["TopMetal1", 3800.16, 650], ["TopMetal1", 3875.76, 650], ["TopMetal1", 3951.36, 650], ["TopMetal1", 4026.96, 650], ["TopMetal1", 4102.56, 650], ["TopMetal1", 4178.16, 650], ["TopMetal1", 4253.76, 650],
    ["TopMetal1", 95.76, 750], ["TopMetal1", 171.36, 750], ["TopMetal1", 246.96, 750], ["TopMetal1", 322.56, 750], ["TopMetal1", 398.16, 750], ["TopMetal1", 473.76, 750], ["TopMetal1", 549.36, 750], ["TopMetal1", 624.96, 750], ["TopMetal1", 700.56, 750], ["TopMetal1", 776.16, 750], ["TopMetal1", 851.76, 750], ["TopMetal1", 927.36, 750], ["TopMetal1", 1002.96, 750], ["TopMetal1", 1078.56, 750], ["TopMetal1", 1154.16, 750], ["TopMetal1", 1229.76, 750], ["TopMetal1", 1305.36, 750], ["TopMetal1", 1380.96, 750], ["TopMetal1", 1456.56, 750], ["TopMetal1", 1532.16, 750], ["TopMetal1", 1607.76, 750], ["TopMetal1", 1683.36, 750], ["TopMetal1", 1758.96, 750], ["TopMetal1", 1834.56, 750], ["TopMetal1", 1910.16, 750], ["TopMetal1", 1985.76, 750], ["TopMetal1", 2061.36, 750], ["TopMetal1", 2136.96, 750], ["TopMetal1", 2212.56, 750], ["TopMetal1", 2288.16, 750], ["TopMetal1", 2363.76, 750], ["TopMetal1", 2439.36, 750], ["TopMetal1", 2514.96, 750], ["TopMetal1", 2590.56, 750], ["TopMetal1", 2666.16, 750], ["TopMetal1", 2741.76, 750], ["TopMetal1", 2817.36, 750], ["TopMetal1", 2892.96, 750], ["TopMetal1", 2968.56, 750], ["TopMetal1", 3044.16, 750], ["TopMetal1", 3119.76, 750], ["TopMetal1", 3195.36, 750], ["TopMetal1", 3270.96, 750], ["TopMetal1", 3346.56, 750], ["TopMetal1", 3422.16, 750], ["TopMetal1", 3497.76, 750], ["TopMetal1", 3573.36, 750], ["TopMetal1", 3648.96, 750], ["TopMetal1", 3724.56, 750], ["TopMetal1", 3800.16, 750], ["TopMetal1", 3875.76, 750], ["TopMetal1", 3951.36, 750], ["TopMetal1", 4026.96, 750], ["TopMetal1", 4102.56, 750], ["TopMetal1", 4178.16, 750], ["TopMetal1", 4253.76, 750],
    ["TopMetal1", 95.76, 850], ["TopMetal1", 171.36, 850], ["TopMetal1", 246.96, 850], ["TopMetal1", 322.56, 850], ["TopMetal1", 398.16, 850], ["TopMetal1", 473.76, 850], ["TopMetal1", 549.36, 850], ["TopMetal1", 624.96, 850], ["TopMetal1", 700.56, 850], ["TopMetal1", 776.16, 850], ["TopMetal1", 851.76, 850], ["TopMetal1", 927.36, 850], ["TopMetal1", 1002.96, 850], ["TopMetal1", 1078.56, 850], ["TopMetal1", 1154.16, 850], ["TopMetal1", 1229.76, 850], ["TopMetal1", 1305.36, 850], ["TopMetal1", 1380.96, 850], ["TopMetal1", 1456.56, 850], ["TopMetal1", 1532.16, 850], ["TopMetal1", 1607.76, 850], ["TopMetal1", 1683.36, 850], ["TopMetal1", 1758.96, 850], ["TopMetal1", 1834.56, 850], ["TopMetal1", 1910.16, 850], ["TopMetal1", 1985.76, 850], ["TopMetal1", 2061.36, 850], ["TopMetal1", 2136.96, 850], ["TopMetal1", 2212.56, 850], ["TopMetal1", 2288.16, 850], ["TopMetal1", 2363.76, 850], ["TopMetal1", 2439.36, 850], ["TopMetal1", 2514.96, 850], ["TopMetal1", 2590.56, 850], ["TopMetal1", 2666.16, 850], ["TopMetal1", 2741.76, 850], ["TopMetal1", 2817.36, 850], ["TopMetal1", 2892.96, 850], ["TopMetal1", 2968.56, 850], ["TopMetal1", 3044.16, 850], ["TopMetal1", 3119.76, 850], ["TopMetal1", 3195.36, 850], ["TopMetal1", 3270.96, 850], ["TopMetal1", 3346.56, 850], ["TopMetal1", 3422.16, 850], ["TopMetal1", 3497.76, 850], ["TopMetal1", 3573.36, 850], ["TopMetal1", 3648.96, 850], ["TopMetal1", 3724.56, 850], ["TopMetal1", 3800.16, 850], ["TopMetal1", 3875.76, 850], ["TopMetal1", 3951.36, 850], ["TopMetal1", 4026.96, 850], ["TopMetal1", 4102.56, 850], ["TopMetal1", 4178.16, 850], ["TopMetal1", 4253.76, 850],
    ["TopMetal1", 26.72, 950], ["TopMetal1", 95.76, 950], ["TopMetal1", 171.36, 950], ["TopMetal1", 246.96, 950], ["TopMetal1", 322.56, 950], ["TopMetal1", 398.16, 950], ["TopMetal1", 473.76, 950], ["TopMetal1", 549.36, 950], ["TopMetal1", 624.96, 950], ["TopMetal1", 700.56, 950], ["TopMetal1", 776.16, 950], ["TopMetal1", 851.76, 950], ["TopMetal1", 927.36, 950], ["TopMetal1", 1002.96, 950], ["TopMetal1", 1078.56, 950], ["TopMetal1", 1154.16, 950], ["TopMetal1", 1229.76, 950], ["TopMetal1", 1305.36, 950], ["TopMetal1", 1380.96, 950], ["TopMetal1", 1456.56, 950], ["TopMetal1", 1532.16, 950], ["TopMetal1", 1607.76, 950], ["TopMetal1", 1683.36, 950], ["TopMetal1", 1758.96, 950], ["TopMetal1", 1834.56, 950], ["TopMetal1", 1910.16, 950], ["TopMetal1", 1985.76, 950], ["TopMetal1", 2061.36, 950], ["TopMetal1", 2136.96, 950], ["TopMetal1", 2212.56, 950], ["TopMetal1", 2288.16, 950], ["TopMetal1", 2363.76, 950], ["TopMetal1", 2439.36, 950], ["TopMetal1", 2514.96, 950], ["TopMetal1", 2590.56, 950], ["TopMetal1", 2666.16, 950], ["TopMetal1", 2741.76, 950], ["TopMetal1", 2817.36, 950], ["TopMetal1", 2892.96, 950], ["TopMetal1", 2968.56, 950], ["TopMetal1", 3044.16, 950], ["TopMetal1", 3119.76, 950], ["TopMetal1", 3195.36, 950], ["TopMetal1", 3270.96, 950], ["TopMetal1", 3346.56, 950], ["TopMetal1", 3422.16, 950], ["TopMetal1", 3497.76, 950], ["TopMetal1", 3573.36, 950], ["TopMetal1", 3648.96, 950], ["TopMetal1", 3724.56, 950], ["TopMetal1", 3800.16, 950], ["TopMetal1", 3875.76, 950], ["TopMetal1", 3951.36, 950], ["TopMetal1", 4026.96, 950], ["TopMetal1", 4102.56, 950], ["TopMetal1", 4178.16, 950], ["TopMetal1", 4253.76, 950],
    ["TopMetal1", 26.72, 1050], ["TopMetal1", 95.76, 1050], ["TopMetal1", 171.36, 1050], ["TopMetal1", 246.96, 1050], ["TopMetal1", 322.56, 1050], ["TopMetal1", 398.16, 1050], ["TopMetal1", 473.76, 1050], ["TopMetal1", 549.36, 1050], ["TopMetal1", 624.96, 1050], ["TopMetal1", 700.56, 1050], ["TopMetal1", 776.16, 1050], ["TopMetal1", 851.76, 1050], ["TopMetal1", 927.36, 1050], ["TopMetal1", 1002.96, 1050], ["TopMetal1", 1078.56, 1050], ["TopMetal1", 1154.16, 1050], ["TopMetal1", 1229.76, 1050], ["TopMetal1", 1305.36, 1050], ["TopMetal1", 1380.96, 1050], ["TopMetal1", 1456.56, 1050], ["TopMetal1", 1532.16, 1050], ["TopMetal1", 1607.76, 1050], ["TopMetal1", 1683.36, 1050], ["TopMetal1", 1758.96, 1050], ["TopMetal1", 1834.56, 1050], ["TopMetal1", 1910.16, 1050], ["TopMetal1", 1985.76, 1050], ["TopMetal1", 2061.36, 1050], ["TopMetal1", 2136.96, 1050], ["TopMetal1", 2212.56, 1050], ["TopMetal1", 2288.16, 1050], ["TopMetal1", 2363.76, 1050], ["TopMetal1", 2439.36, 1050], ["TopMetal1", 2514.96, 1050], ["TopMetal1", 2590.56, 1050], ["TopMetal1", 2666.16, 1050], ["TopMetal1", 2741.76, 1050], ["TopMetal1", 2817.36, 1050], ["TopMetal1", 2892.96, 1050], ["TopMetal1", 2968.56, 1050], ["TopMetal1", 3044.16, 1050], ["TopMetal1", 3119.76, 1050], ["TopMetal1", 3195.36, 1050], ["TopMetal1", 3270.96, 1050], ["TopMetal1", 3346.56, 1050], ["TopMetal1", 3422.16, 1050], ["TopMetal1", 3497.76, 1050], ["TopMetal1", 3573.36, 1050], ["TopMetal1", 3648.96, 1050], ["TopMetal1", 3724.56, 1050], ["TopMetal1", 3800.16, 1050], ["TopMetal1", 3875.76, 1050], ["TopMetal1", 3951.36, 1050], ["TopMetal1", 4026.96, 1050], ["TopMetal1", 4102.56, 1050], ["TopMetal1", 4178.16, 1050], ["TopMetal1", 4253.76, 1050]
]
sources.VSS = [
    ["TopMetal1", 57.96, 100], ["TopMetal1", 133.56, 100], ["TopMetal1", 209.16, 100], ["TopMetal1", 284.76, 100], ["TopMetal1", 360.36, 100], ["TopMetal1", 435.96, 100], ["TopMetal1", 511.56, 100], ["TopMetal1", 587.16, 100], ["TopMetal1", 662.76, 100], ["TopMetal1", 738.36, 100], ["TopMetal1", 813.96, 100], ["TopMetal1", 889.56, 100], ["TopMetal1", 965.16, 100], ["TopMetal1", 1040.76, 100], ["TopMetal1", 1116.36, 100], ["TopMetal1", 1191.96, 100], ["TopMetal1", 1267.56, 100], ["TopMetal1", 1343.16, 100], ["TopMetal1", 1418.76, 100], ["TopMetal1", 1494.36, 100], ["TopMetal1", 1569.96, 100], ["TopMetal1", 1645.56, 100], ["TopMetal1", 1721.16, 100], ["TopMetal1", 1796.76, 100], ["TopMetal1", 1872.36, 100], ["TopMetal1", 1947.96, 100], ["TopMetal1", 2023.56, 100], ["TopMetal1", 2099.16, 100], ["TopMetal1", 2174.76, 100], ["TopMetal1", 2250.36, 100], ["TopMetal1", 2325.96, 100], ["TopMetal1", 2401.56, 100], ["TopMetal1", 2477.16, 100], ["TopMetal1", 2552.76, 100], ["TopMetal1", 2628.36, 100], ["TopMetal1", 2703.96, 100], ["TopMetal1", 2779.56, 100], ["TopMetal1", 2855.16, 100], ["TopMetal1", 2930.76, 100], ["TopMetal1", 3006.36, 100], ["TopMetal1", 3081.96, 100], ["TopMetal1", 3157.56, 100], ["TopMetal1", 3233.16, 100], ["TopMetal1", 3308.76, 100], ["TopMetal1", 3384.36, 100], ["TopMetal1", 3459.96, 100], ["TopMetal1", 3535.56, 100], ["TopMetal1", 3611.16, 100], ["TopMetal1", 3686.76, 100], ["TopMetal1", 3762.36, 100], ["TopMetal1", 3837.96, 100], ["TopMetal1", 3913.56, 100], ["TopMetal1", 3989.16, 100], ["TopMetal1", 4064.76, 100], ["TopMetal1", 4140.36, 100], ["TopMetal1", 4215.96, 100], ["TopMetal1", 4291.56, 100],
    ["TopMetal1", 57.96, 200], ["TopMetal1", 133.56, 200], ["TopMetal1", 209.16, 200], ["TopMetal1", 284.76, 200], ["TopMetal1", 360.36, 200], ["TopMetal1", 435.96, 200], ["TopMetal1", 511.56, 200], ["TopMetal1", 587.16, 200], ["TopMetal1", 662.76, 200], ["TopMetal1", 738.36, 200], ["TopMetal1", 813.96, 200], ["TopMetal1", 889.56, 200], ["TopMetal1", 965.16, 200], ["TopMetal1", 1040.76, 200], ["TopMetal1", 1116.36, 200], ["TopMetal1", 1191.96, 200], ["TopMetal1", 1267.56, 200], ["TopMetal1", 1343.16, 200], ["TopMetal1", 1418.76, 200], ["TopMetal1", 1494.36, 200], ["TopMetal1", 1569.96, 200], ["TopMetal1", 1645.56, 200], ["TopMetal1", 1721.16, 200], ["TopMetal1", 1796.76, 200], ["TopMetal1", 1872.36, 200], ["TopMetal1", 1947.96, 200], ["TopMetal1", 2023.56, 200], ["TopMetal1", 2099.16, 200], ["TopMetal1", 2174.76, 200], ["TopMetal1", 2250.36, 200], ["TopMetal1", 2325.96, 200], ["TopMetal1", 2401.56, 200], ["TopMetal1", 2477.16, 200], ["TopMetal1", 2552.76, 200], ["TopMetal1", 2628.36, 200], ["TopMetal1", 2703.96, 200], ["TopMetal1", 2779.56, 200], ["TopMetal1", 2855.16, 200], ["TopMetal1", 2930.76, 200], ["TopMetal1", 3006.36, 200], ["TopMetal1", 3081.96, 200], ["TopMetal1", 3157.56, 200], ["TopMetal1", 3233.16, 200], ["TopMetal1", 3308.76, 200], ["TopMetal1", 3384.36, 200], ["TopMetal1", 3459.96, 200], ["TopMetal1", 3535.56, 200], ["TopMetal1", 3611.16, 200], ["TopMetal1", 3686.76, 200], ["TopMetal1", 3762.36, 200], ["TopMetal1", 3837.96, 200], ["TopMetal1", 3913.56, 200], ["TopMetal1", 3989.16, 200], ["TopMetal1", 4064.76, 200], ["TopMetal1", 4140.36, 200], ["TopMetal1", 4215.96, 200], ["TopMetal1", 4291.56, 200],
    ["TopMetal1", 57.96, 300], ["TopMetal1", 133.56, 300], ["TopMetal1", 209.16, 300], ["TopMetal1", 284.76, 300], ["TopMetal1", 360.36, 300], ["TopMetal1", 435.96, 300], ["TopMetal1", 511.56, 300], ["TopMetal1", 587.16, 300], ["TopMetal1", 662.76, 300], ["TopMetal1", 738.36, 300], ["TopMetal1", 813.96, 300], ["TopMetal1", 889.56, 300], ["TopMetal1", 965.16, 300], ["TopMetal1", 1040.76, 300], ["TopMetal1", 1116.36, 300], ["TopMetal1", 1191.96, 300], ["TopMetal1", 1267.56, 300], ["TopMetal1", 1343.16, 300], ["TopMetal1", 1418.76, 300], ["TopMetal1", 1494.36, 300], ["TopMetal1", 1569.96, 300], ["TopMetal1", 1645.56, 300], ["TopMetal1", 1721.16, 300], ["TopMetal1", 1796.76, 300], ["TopMetal1", 1872.36, 300], ["TopMetal1", 1947.96, 300], ["TopMetal1", 2023.56, 300], ["TopMetal1", 2099.16, 300], ["TopMetal1", 2174.76, 300], ["TopMetal1", 2250.36, 300], ["TopMetal1", 2325.96, 300], ["TopMetal1", 2401.56, 300], ["TopMetal1", 2477.16, 300], ["TopMetal1", 2552.76, 300], ["TopMetal1", 2628.36, 300], ["TopMetal1", 2703.96, 300], ["TopMetal1", 2779.56, 300], ["TopMetal1", 2855.16, 300], ["TopMetal1", 2930.76, 300], ["TopMetal1", 3006.36, 300], ["TopMetal1", 3081.96, 300], ["TopMetal1", 3157.56, 300], ["TopMetal1", 3233.16, 300], ["TopMetal1", 3308.76, 300], ["TopMetal1", 3384.36, 300], ["TopMetal1", 3459.96, 300], ["TopMetal1", 3535.56, 300], ["TopMetal1", 3611.16, 300], ["TopMetal1", 3686.76, 300], ["TopMetal1", 3762.36, 300], ["TopMetal1", 3837.96, 300], ["TopMetal1", 3913.56, 300], ["TopMetal1", 3989.16, 300], ["TopMetal1", 4064.76, 300], ["TopMetal1", 4140.36, 300], ["TopMetal1", 4215.96, 300], ["TopMetal1", 4291.56, 300],
    ["TopMetal1", 57.96, 400], ["TopMetal1", 133.56, 400], ["TopMetal1", 209.16, 400], ["TopMetal1", 284.76, 400], ["TopMetal1", 360.36, 400], ["TopMetal1", 435.96, 400], ["TopMetal1", 511.56, 400], ["TopMetal1", 587.16, 400], ["TopMetal1", 662.76, 400], ["TopMetal1", 738.36, 400], ["TopMetal1", 813.96, 400], ["TopMetal1", 889.56, 400], ["TopMetal1", 965.16, 400], ["TopMetal1", 1040.76, 400], ["TopMetal1", 1116.36, 400], ["TopMetal1", 1191.96, 400], ["TopMetal1", 1267.56, 400], ["TopMetal1", 1343.16, 400], ["TopMetal1", 1418.76, 400], ["TopMetal1", 1494.36, 400], ["TopMetal1", 1569.96, 400], ["TopMetal1", 1645.56, 400], ["TopMetal1", 1721.16, 400], ["TopMetal1", 1796.76, 400], ["TopMetal1", 1872.36, 400], ["TopMetal1", 1947.96, 400], ["TopMetal1", 2023.56, 400], ["TopMetal1", 2099.16, 400], ["TopMetal1", 2174.76, 400], ["TopMetal1", 2250.36, 400], ["TopMetal1", 2325.96, 400], ["TopMetal1", 2401.56, 400], ["TopMetal1", 2477.16, 400], ["TopMetal1", 2552.76, 400], ["TopMetal1", 2628.36, 400], ["TopMetal1", 2703.96, 400], ["TopMetal1", 2779.56, 400], ["TopMetal1", 2855.16, 400], ["TopMetal1", 2930.76, 400], ["TopMetal1", 3006.36, 400], ["TopMetal1", 3081.96, 400], ["TopMetal1", 3157.56, 400], ["TopMetal1", 3233.16, 400], ["TopMetal1", 3308.76, 400], ["TopMetal1", 3384.36, 400], ["TopMetal1", 3459.96, 400], ["TopMetal1", 3535.56, 400], ["TopMetal1", 3611.16, 400], ["TopMetal1", 3686.76, 400], ["TopMetal1", 3762.36, 400], ["TopMetal1", 3837.96, 400], ["TopMetal1", 3913.56, 400], ["TopMetal1", 3989.16, 400], ["TopMetal1", 4064.76, 400], ["TopMetal1", 4140.36, 400], ["TopMetal1", 4215.96, 400], ["TopMetal1", 4291.56, 400],
    ["TopMetal1", 57.96, 500], ["TopMetal1", 133.56, 500], ["TopMetal1", 209.16, 500], ["TopMetal1", 284.76, 500], ["TopMetal1", 360.36, 500], ["TopMetal1", 435.96, 500], ["TopMetal1", 511.56, 500], ["TopMetal1", 587.16, 500], ["TopMetal1", 662.76, 500], ["TopMetal1", 738.36, 500], ["TopMetal1", 813.96, 500], ["TopMetal1", 889.56, 500], ["TopMetal1", 965.16, 500], ["TopMetal1", 1040.76, 500], ["TopMetal1", 1116.36, 500], ["TopMetal1", 1191.96, 500], ["TopMetal1", 1267.56, 500], ["TopMetal1", 1343.16, 500], ["TopMetal1", 1418.76, 500], ["TopMetal1", 1494.36, 500], ["TopMetal1", 1569.96, 500], ["TopMetal1", 1645.56, 500], ["TopMetal1", 1721.16, 500], ["TopMetal1", 1796.76, 500], ["TopMetal1", 1872.36, 500], ["TopMetal1", 1947.96, 500], ["TopMetal1", 2023.56, 500], ["TopMetal1", 2099.16, 500], ["TopMetal1", 2174.76, 500], ["TopMetal1", 2250.36, 500], ["TopMetal1", 2325.96, 500], ["TopMetal1", 2401.56, 500], ["TopMetal1", 2477.16, 500], ["TopMetal1", 2552.76, 500], ["TopMetal1", 2628.36, 500], ["TopMetal1", 2703.96, 500], ["TopMetal1", 2779.56, 500], ["TopMetal1", 2855.16, 500], ["TopMetal1", 2930.76, 500], ["TopMetal1", 3006.36, 500], ["TopMetal1", 3081.96, 500], ["TopMetal1", 3157.56, 500], ["TopMetal1", 3233.16, 500], ["TopMetal1", 3308.76, 500], ["TopMetal1", 3384.36, 500], ["TopMetal1", 3459.96, 500], ["TopMetal1", 3535.56, 500], ["TopMetal1", 3611.16, 500], ["TopMetal1", 3686.76, 500], ["TopMetal1", 3762.36, 500], ["TopMetal1", 3837.96, 500], ["TopMetal1", 3913.56, 500], ["TopMetal1", 3989.16, 500], ["TopMetal1", 4064.76, 500], ["TopMetal1", 4140.36, 500], ["TopMetal1", 4215.96, 500], ["TopMetal1", 4291.56, 500],
    ["TopMetal1", 57.96, 600], ["TopMetal1", 133.56, 600], ["TopMetal1", 209.16, 600], ["TopMetal1", 284.76, 600], ["TopMetal1", 360.36, 600], ["TopMetal1", 435.96, 600], ["TopMetal1", 511.56, 600], ["TopMetal1", 587.16, 600], ["TopMetal1", 662.76, 600], ["TopMetal1", 738.36, 600], ["TopMetal1", 813.96, 600], ["TopMetal1", 889.56, 600], ["TopMetal1", 965.16, 600], ["TopMetal1", 1040.76, 600], ["TopMetal1", 1116.36, 600], ["TopMetal1", 1191.96, 600], ["TopMetal1", 1267.56, 600], ["TopMetal1", 1343.16, 600], ["TopMetal1", 1418.76, 600], ["TopMetal1", 1494.36, 600], ["TopMetal1", 1569.96, 600], ["TopMetal1", 1645.56, 600], ["TopMetal1", 1721.16, 600], ["TopMetal1", 1796.76, 600], ["TopMetal1", 1872.36, 600], ["TopMetal1", 1947.96, 600], ["TopMetal1", 2023.56, 600], ["TopMetal1", 2099.16, 600], ["TopMetal1", 2174.76, 600], ["TopMetal1", 2250.36, 600], ["TopMetal1", 2325.96, 600], ["TopMetal1", 2401.56, 600], ["TopMetal1", 2477.16, 600], ["TopMetal1", 2552.76, 600], ["TopMetal1", 2628.36, 600], ["TopMetal1", 2703.96, 600], ["TopMetal1", 2779.56, 600], ["TopMetal1", 2855.16, 600], ["TopMetal1", 2930.76, 600], ["TopMetal1", 3006.36, 600], ["TopMetal1", 3081.96, 600], ["TopMetal1", 3157.56, 600], ["TopMetal1", 3233.16, 600], ["TopMetal1", 3308.76, 600], ["TopMetal1", 3384.36, 600], ["TopMetal1", 3459.96, 600], ["TopMetal1", 3535.56, 600], ["TopMetal1", 3611.16, 600], ["TopMetal1", 3686.76, 600], ["TopMetal1", 3762.36, 600], ["TopMetal1", 3837.96, 600], ["TopMetal1", 3913.56, 600], ["TopMetal1", 3989.16, 600], ["TopMetal1", 4064.76, 600], ["TopMetal1", 4140.36, 600], ["TopMetal1", 4215.96, 600], ["TopMetal1", 4291.56, 600],
    ["TopMetal1", 57.96, 700], ["TopMetal1", 133.56, 700], ["TopMetal1", 209.16, 700], ["TopMetal1", 284.76, 700], ["TopMetal1", 360.36, 700], ["TopMetal1", 435.96, 700], ["TopMetal1", 511.56, 700], ["TopMetal1", 587.16, 700], ["TopMetal1", 662.76, 700], ["TopMetal1", 738.36, 700], ["TopMetal1", 813.96, 700], ["TopMetal1", 889.56, 700], ["TopMetal1", 965.16, 700], ["TopMetal1", 1040.76, 700], ["TopMetal1", 1116.36, 700], ["TopMetal1", 1191.96, 700], ["TopMetal1", 1267.56, 700], ["TopMetal1", 1343.16, 700], ["TopMetal1", 1418.76, 700], ["TopMetal1", 1494.36, 700], ["TopMetal1", 1569.96, 700], ["TopMetal1", 1645.56, 700], ["TopMetal1", 1721.16, 700], ["TopMetal1", 1796.76, 700], ["TopMetal1", 1872.36, 700], ["TopMetal1", 1947.96, 700], ["TopMetal1", 2023.56, 700], ["TopMetal1", 2099.16, 700], ["TopMetal1", 2174.76, 700], ["TopMetal1", 2250.36, 700], ["TopMetal1", 2325.96, 700], ["TopMetal1", 2401.56, 700], ["TopMetal1", 2477.16, 700], ["TopMetal1", 2552.76, 700], ["TopMetal1", 2628.36, 700], ["TopMetal1", 2703.96, 700], ["TopMetal1", 2779.56, 700], ["TopMetal1", 2855.16, 700], ["TopMetal1", 2930.76, 700], ["TopMetal1", 3006.36, 700], ["TopMetal1", 3081.96, 700], ["TopMetal1", 3157.56, 700], ["TopMetal1", 3233.16, 700], ["TopMetal1", 3308.76, 700], ["TopMetal1", 3384.36, 700], ["TopMetal1", 3459.96, 700], ["TopMetal1", 3535.56, 700], ["TopMetal1", 3611.16, 700], ["TopMetal1", 3686.76, 700], ["TopMetal1", 3762.36, 700], ["TopMetal1", 3837.96, 700], ["TopMetal1", 3913.56, 700], ["TopMetal1", 3989.16, 700], ["TopMetal1", 4064.76, 700], ["TopMetal1", 4140.36, 700], ["TopMetal1", 4215.96, 700], ["TopMetal1", 4291.56, 700],
    ["TopMetal1", 57.96, 800], ["TopMetal1", 133.56, 800], ["TopMetal1", 209.16, 800], ["TopMetal1", 284.76, 800], ["TopMetal1", 360.36, 800], ["TopMetal1", 435.96, 800], ["TopMetal1", 511.56, 800], ["TopMetal1", 587.16, 800], ["TopMetal1", 662.76, 800], ["TopMetal1", 738.36, 800], ["TopMetal1", 813.96, 800], ["TopMetal1", 889.56, 800], ["TopMetal1", 965.16, 800], ["TopMetal1", 1040.76, 800], ["TopMetal1", 1116.36, 800], ["TopMetal1", 1191.96, 800], ["TopMetal1", 1267.56, 800], ["TopMetal1", 1343.16, 800], ["TopMetal1", 1418.76, 800], ["TopMetal1", 1494.36, 800], ["TopMetal1", 1569.96, 800], ["TopMetal1", 1645.56, 800], ["TopMetal1", 1721.16, 800], ["TopMetal1", 1796.76, 800], ["TopMetal1", 1872.36, 800], ["TopMetal1", 1947.96, 800], ["TopMetal1", 2023.56, 800], ["TopMetal1", 2099.16, 800], ["TopMetal1", 2174.76, 800], ["TopMetal1", 2250.36, 800], ["TopMetal1", 2325.96, 800], ["TopMetal1", 2401.56, 800], ["TopMetal1", 2477.16, 800], ["TopMetal1", 2552.76, 800], ["TopMetal1", 2628.36, 800], ["TopMetal1", 2703.96, 800], ["TopMetal1", 2779.56, 800], ["TopMetal1", 2855.16, 800], ["TopMetal1", 2930.76, 800], ["TopMetal1", 3006.36, 800], ["TopMetal1", 3081.96, 800], ["TopMetal1", 3157.56, 800], ["TopMetal1", 3233.16, 800], ["TopMetal1", 3308.76, 800], ["TopMetal1", 3384.36, 800], ["TopMetal1", 3459.96, 800], ["TopMetal1", 3535.56, 800], ["TopMetal1", 3611.16, 800], ["TopMetal1", 3686.76, 800], ["TopMetal1", 3762.36, 800], ["TopMetal1", 3837.96, 800], ["TopMetal1", 3913.56, 800], ["TopMetal1", 3989.16, 800], ["TopMetal1", 4064.76, 800], ["TopMetal1", 4140.36, 800], ["TopMetal1", 4215.96, 800], ["TopMetal1", 4291.56, 800],
    ["TopMetal1", 57.96, 900], ["TopMetal1", 133.56, 900], ["TopMetal1", 209.16, 900], ["TopMetal1", 284.76, 900], ["TopMetal1", 360.36, 900], ["TopMetal1", 435.96, 900], ["TopMetal1", 511.56, 900], ["TopMetal1", 587.16, 900], ["TopMetal1", 662.76, 900], ["TopMetal1", 738.36, 900], ["TopMetal1", 813.96, 900], ["TopMetal1", 889.56, 900], ["TopMetal1", 965.16, 900], ["TopMetal1", 1040.76, 900], ["TopMetal1", 1116.36, 900], ["TopMetal1", 1191.96, 900], ["TopMetal1", 1267.56, 900], ["TopMetal1", 1343.16, 900], ["TopMetal1", 1418.76, 900], ["TopMetal1", 1494.36, 900], ["TopMetal1", 1569.96, 900], ["TopMetal1", 1645.56, 900], ["TopMetal1", 1721.16, 900], ["TopMetal1", 1796.76, 900], ["TopMetal1", 1872.36, 900], ["TopMetal1", 1947.96, 900], ["TopMetal1", 2023.56, 900], ["TopMetal1", 2099.16, 900], ["TopMetal1", 2174.76, 900], ["TopMetal1", 2250.36, 900], ["TopMetal1", 2325.96, 900], ["TopMetal1", 2401.56, 900], ["TopMetal1", 2477.16, 900], ["TopMetal1", 2552.76, 900], ["TopMetal1", 2628.36, 900], ["TopMetal1", 2703.96, 900], ["TopMetal1", 2779.56, 900], ["TopMetal1", 2855.16, 900], ["TopMetal1", 2930.76, 900], ["TopMetal1", 3006.36, 900], ["TopMetal1", 3081.96, 900], ["TopMetal1", 3157.56, 900], ["TopMetal1", 3233.16, 900], ["TopMetal1", 3308.76, 900], ["TopMetal1", 3384.36, 900], ["TopMetal1", 3459.96, 900], ["TopMetal1", 3535.56, 900], ["TopMetal1", 3611.16, 900], ["TopMetal1", 3686.76, 900], ["TopMetal1", 3762.36, 900], ["TopMetal1", 3837.96, 900], ["TopMetal1", 3913.56, 900], ["TopMetal1", 3989.16, 900], ["TopMetal1", 4064.76, 900], ["TopMetal1", 4140.36, 900], ["TopMetal1", 4215.96, 900], ["TopMetal1", 4291.56, 900],
    ["TopMetal1", 33.56, 1000], ["TopMetal1", 57.96, 1000], ["TopMetal1", 133.56, 1000], ["TopMetal1", 209.16, 1000], ["TopMetal1", 284.76, 1000], ["TopMetal1", 360.36, 1000], ["TopMetal1", 435.96, 1000], ["TopMetal1", 511.56, 1000], ["TopMetal1", 587.16, 1000], ["TopMetal1", 662.76, 1000], ["TopMetal1", 738.36, 1000], ["TopMetal1", 813.96, 1000], ["TopMetal1", 889.56, 1000], ["TopMetal1", 965.16, 1000], ["TopMetal1", 1040.76, 1000], ["TopMetal1", 1116.36, 1000], ["TopMetal1", 1191.96, 1000], ["TopMetal1", 1267.56, 1000], ["TopMetal1", 1343.16, 1000], ["TopMetal1", 1418.76, 1000], ["TopMetal1", 1494.36, 1000], ["TopMetal1", 1569.96, 1000], ["TopMetal1", 1645.56, 1000], ["TopMetal1", 1721.16, 1000], ["TopMetal1", 1796.76, 1000], ["TopMetal1", 1872.36, 1000], ["TopMetal1", 1947.96, 1000], ["TopMetal1", 2023.56, 1000], ["TopMetal1", 2099.16, 1000], ["TopMetal1", 2174.76, 1000], ["TopMetal1", 2250.36, 1000], ["TopMetal1", 2325.96, 1000], ["TopMetal1", 2401.56, 1000], ["TopMetal1", 2477.16, 1000], ["TopMetal1", 2552.76, 1000], ["TopMetal1", 2628.36, 1000], ["TopMetal1", 2703.96, 1000], ["TopMetal1", 2779.56, 1000], ["TopMetal1", 2855.16, 1000], ["TopMetal1", 2930.76, 1000], ["TopMetal1", 3006.36, 1000], ["TopMetal1", 3081.96, 1000], ["TopMetal1", 3157.56, 1000], ["TopMetal1", 3233.16, 1000], ["TopMetal1", 3308.76, 1000], ["TopMetal1", 3384.36, 1000], ["TopMetal1", 3459.96, 1000], ["TopMetal1", 3535.56, 1000], ["TopMetal1", 3611.16, 1000], ["TopMetal1", 3686.76, 1000], ["TopMetal1", 3762.36, 1000], ["TopMetal1", 3837.96, 1000], ["TopMetal1", 3913.56, 1000], ["TopMetal1", 3989.16, 1000], ["TopMetal1", 4064.76, 1000], ["TopMetal1", 4140.36, 1000], ["TopMetal1", 4215.96, 1000], ["TopMetal1", 4291.56, 1000],
    ["TopMetal1", 57.96, 1100], ["TopMetal1", 133.56, 1100], ["TopMetal1", 209.16, 1100], ["TopMetal1", 284.76, 1100], ["TopMetal1", 360.36, 1100], ["TopMetal1", 435.96, 1100], ["TopMetal1", 511.56, 1100], ["TopMetal1", 587.16, 1100], ["TopMetal1", 662.76, 1100], ["TopMetal1", 738.36, 1100], ["TopMetal1", 813.96, 1100], ["TopMetal1", 889.56, 1100], ["TopMetal1", 965.16, 1100], ["TopMetal1", 1040.76, 1100], ["TopMetal1", 1116.36, 1100], ["TopMetal1", 1191.96, 1100], ["TopMetal1", 1267.56, 1100], ["TopMetal1", 1343.16, 1100], ["TopMetal1", 1418.76, 1100], ["TopMetal1", 1494.36, 1100], ["TopMetal1", 1569.96, 1100], ["TopMetal1", 1645.56, 1100], ["TopMetal1", 1721.16, 1100], ["TopMetal1", 1796.76, 1100], ["TopMetal1", 1872.36, 1100], ["TopMetal1", 1947.96, 1100], ["TopMetal1", 2023.56, 1100], ["TopMetal1", 2099.16, 1100], ["TopMetal1", 2174.76, 1100], ["TopMetal1", 2250.36, 1100], ["TopMetal1", 2325.96, 1100], ["TopMetal1", 2401.56, 1100], ["TopMetal1", 2477.16, 1100], ["TopMetal1", 2552.76, 1100], ["TopMetal1", 2628.36, 1100], ["TopMetal1", 2703.96, 1100], ["TopMetal1", 2779.56, 1100], ["TopMetal1", 2855.16, 1100], ["TopMetal1", 2930.76, 1100], ["TopMetal1", 3006.36, 1100], ["TopMetal1", 3081.96, 1100], ["TopMetal1", 3157.56, 1100], ["TopMetal1", 3233.16, 1100], ["TopMetal1", 3308.76, 1100], ["TopMetal1", 3384.36, 1100], ["TopMetal1", 3459.96, 1100], ["TopMetal1", 3535.56, 1100], ["TopMetal1", 3611.16, 1100], ["TopMetal1", 3686.76, 1100], ["TopMetal1", 3762.36, 1100], ["TopMetal1", 3837.96, 1100], ["TopMetal1", 3913.56, 1100], ["TopMetal1", 3989.16, 1100], ["TopMetal1", 4064.76, 1100], ["TopMetal1", 4140.36, 1100], ["TopMetal1", 4215.96, 1100], ["TopMetal1", 4291.56, 1100]
]

# Crossings between the clock domains
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dec_n", "rst_reg_n"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_clock_reset.u_core_reset_sync.stage_2", "u_clock_reset.u_dec_reset_sync.stage_2"]
reason = "a domain's own reset, caught in each neighbouring clock by a reset synchronizer for the in-reset status"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.plan_select", "u_clock_reset.u_plan_mux.enable_a", "u_clock_reset.u_plan_mux.enable_b"]
reason = "plan select into each branch of the plan mux, branch enables between the branches and back to the register port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_req_q", "u_csr.core_ack", "u_csr.irq_core"]
reason = "four-phase register handshake and the interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_we_q", "u_reg_port.core_addr_q", "u_reg_port.core_wdata_q", "u_csr.core_rdata"]
reason = "address, data and read data held while the synchronized request or acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output_buffer.u_write.write_gray", "u_output_buffer.u_read.read_gray", "u_output_buffer.u_write.desc_write_gray", "u_output_buffer.u_read.desc_read_gray", "u_output_buffer.u_write.flush_request", "u_output_buffer.u_read.flush_ack"]
reason = "output FIFO Gray pointers and the flush handshake between core_clk and dec_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_output_buffer.u_desc_fifo.g_entry[*].entry_q"]
reason = "descriptor words, read only behind the synchronized write pointer"

# Port drivers and loads
[[timing.port]]
name   = ["clk_a", "clk_b", "dec_clk", "reg_clk", "scan_clk", "rst_core_n", "rst_dec_n", "rst_reg_n"]
driver = "sg13g2_buf_8"

[[timing.port]]
name   = ["ch_*", "dec_ready", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "scan_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_2"

[[timing.port]]
name    = ["dec_valid", "dec_llr*", "dec_desc*", "scan_out*"]
load_ff = 20

[[timing.port]]
name    = ["reg_ack", "reg_rdata*", "reg_irq"]
load_ff = 50

# Tester budgets in shift, a fifth of the scan_clk period
[[timing.port]]
name     = ["ch_*", "dec_ready", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = ["dec_valid", "dec_llr*", "dec_desc*", "reg_ack", "reg_rdata*", "reg_irq", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 8.0]

# Coverage
[[coverage.exclude]]
module = "reg_port"
text   = ["default: begin"]
reason = "the access sequencer's state register only ever loads its five named codes, so the default arm of its case is unreachable"
