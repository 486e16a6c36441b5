include = "signoff/rmh_port_pair.limits.toml"
design = "designs/rmh_port_pair.json"

# The RTL and its synthesis are the frozen design's. The layout is release
# 1.1's: the kit-update ECO of release 1.0 with spare-cell groups added
# (doc/plan.rst, spare cells; eco/release_1_1/pair.mk).
[files]
synth = "build/rmh_port_pair/synth.v"
def = "build/rmh_port_pair_1_1/final.def"
gds = "build/rmh_port_pair_1_1/final.gds"

# CORNERS
# The kit's corners, extracted with its rules raised 15% on Metal2 to Metal5.
# The raised copy keeps the rules' file name, so each corner keeps the spread
# that sign-off gives the kit's rules.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

# FROZEN
# Held to release 1.0's ECO layout: ports, pin shapes, pin order, outline and
# the place of every cell. The spares go only where fill stood, so the start
# cells that go are exactly the fill cells under them, named below by group
# (eco/release_1_1/except_list.py writes the list from the session's record,
# and make check-pair-1-1 compares the two). Names, not patterns: the fill
# names give row and site, and the gaps between the spares keep fill that
# stays, so a pattern tight enough to miss that fill names one cell anyway,
# and FILLER_* would let any fill move unnoticed.
[frozen]
start = "build/rmh_port_pair_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds 16 spare-cell groups (256 cells) to 1.0's ECO layout; each fill cell listed was taken out because a spare of the group named in the comment above it now covers some of its sites, and no other start cell moves or goes"
except = [
  # fill under spare group pn0 (spare_pn0_*): 24 cells
  "FILLER_82_132", "FILLER_82_197", "FILLER_82_205", "FILLER_82_213", "FILLER_82_221", "FILLER_82_229",
  "FILLER_83_147", "FILLER_83_173", "FILLER_83_181", "FILLER_83_220", "FILLER_83_228", "FILLER_83_236",
  "FILLER_84_195", "FILLER_84_203", "FILLER_84_205", "FILLER_84_210", "FILLER_84_218", "FILLER_84_226",
  "FILLER_84_234", "FILLER_84_242", "FILLER_85_175", "FILLER_85_194", "FILLER_85_211", "FILLER_85_233",
  # fill under spare group pn1 (spare_pn1_*): 24 cells
  "FILLER_62_561", "FILLER_62_569", "FILLER_62_577", "FILLER_63_506", "FILLER_63_568", "FILLER_63_576",
  "FILLER_63_587", "FILLER_64_588", "FILLER_64_596", "FILLER_64_604", "FILLER_64_612", "FILLER_64_620",
  "FILLER_65_502", "FILLER_65_510", "FILLER_65_518", "FILLER_65_597", "FILLER_65_605", "FILLER_66_569",
  "FILLER_66_577", "FILLER_66_585", "FILLER_66_593", "FILLER_66_601", "FILLER_66_609", "FILLER_68_588",
  # fill under spare group pn2 (spare_pn2_*): 28 cells
  "FILLER_63_807", "FILLER_66_852", "FILLER_67_799", "FILLER_67_807", "FILLER_67_811", "FILLER_67_867",
  "FILLER_67_869", "FILLER_68_778", "FILLER_68_786", "FILLER_68_794", "FILLER_68_802", "FILLER_69_772",
  "FILLER_69_780", "FILLER_69_788", "FILLER_69_796", "FILLER_69_804", "FILLER_70_790", "FILLER_70_798",
  "FILLER_70_806", "FILLER_70_814", "FILLER_70_822", "FILLER_70_861", "FILLER_70_863", "FILLER_71_789",
  "FILLER_71_797", "FILLER_72_799", "FILLER_72_807", "FILLER_72_815",
  # fill under spare group pn3 (spare_pn3_*): 28 cells
  "FILLER_71_1215", "FILLER_71_1252", "FILLER_72_1264", "FILLER_73_1280", "FILLER_74_1208", "FILLER_74_1216",
  "FILLER_74_1224", "FILLER_74_1232", "FILLER_74_1266", "FILLER_75_1258", "FILLER_76_1232", "FILLER_79_1234",
  "FILLER_80_1235", "FILLER_80_1243", "FILLER_80_1251", "FILLER_80_1259", "FILLER_80_1267", "FILLER_80_1275",
  "FILLER_80_1283", "FILLER_80_1285", "FILLER_81_1245", "FILLER_82_1253", "FILLER_82_1261", "FILLER_82_1269",
  "FILLER_82_1277", "FILLER_82_1285", "FILLER_82_1289", "FILLER_83_1276",
  # fill under spare group pn4 (spare_pn4_*): 27 cells
  "FILLER_59_1549", "FILLER_59_1557", "FILLER_59_1565", "FILLER_59_1573", "FILLER_59_1581", "FILLER_60_1565",
  "FILLER_60_1573", "FILLER_62_1537", "FILLER_63_1541", "FILLER_65_1543", "FILLER_65_1551", "FILLER_65_1559",
  "FILLER_66_1517", "FILLER_66_1525", "FILLER_66_1533", "FILLER_66_1541", "FILLER_66_1549", "FILLER_66_1553",
  "FILLER_66_1555", "FILLER_66_1560", "FILLER_66_1562", "FILLER_66_1593", "FILLER_66_1595", "FILLER_67_1533",
  "FILLER_67_1541", "FILLER_67_1549", "FILLER_68_1532",
  # fill under spare group pn5 (spare_pn5_*): 25 cells
  "FILLER_65_2017", "FILLER_66_2023", "FILLER_67_2021", "FILLER_67_2029", "FILLER_67_2050", "FILLER_69_2062",
  "FILLER_69_2070", "FILLER_69_2078", "FILLER_69_2086", "FILLER_69_2094", "FILLER_69_2096", "FILLER_70_2015",
  "FILLER_70_2023", "FILLER_71_2010", "FILLER_71_2018", "FILLER_71_2026", "FILLER_71_2063", "FILLER_72_2023",
  "FILLER_73_2015", "FILLER_74_2022", "FILLER_76_2008", "FILLER_76_2016", "FILLER_76_2024", "FILLER_76_2032",
  "FILLER_76_2040",
  # fill under spare group pn6 (spare_pn6_*): 28 cells
  "FILLER_60_2397", "FILLER_63_2385", "FILLER_63_2389", "FILLER_64_2406", "FILLER_64_2414", "FILLER_64_2419",
  "FILLER_65_2349", "FILLER_65_2357", "FILLER_65_2365", "FILLER_65_2373", "FILLER_65_2381", "FILLER_65_2389",
  "FILLER_65_2391", "FILLER_65_2418", "FILLER_65_2426", "FILLER_66_2330", "FILLER_66_2338", "FILLER_66_2346",
  "FILLER_66_2354", "FILLER_67_2326", "FILLER_67_2334", "FILLER_67_2342", "FILLER_67_2350", "FILLER_67_2358",
  "FILLER_67_2360", "FILLER_69_2376", "FILLER_69_2387", "FILLER_70_2312",
  # fill under spare group pn7 (spare_pn7_*): 25 cells
  "FILLER_59_2658", "FILLER_59_2666", "FILLER_60_2643", "FILLER_60_2651", "FILLER_60_2659", "FILLER_60_2667",
  "FILLER_60_2675", "FILLER_60_2679", "FILLER_61_2670", "FILLER_62_2649", "FILLER_62_2657", "FILLER_62_2665",
  "FILLER_62_2673", "FILLER_62_2681", "FILLER_62_2683", "FILLER_64_2667", "FILLER_64_2675", "FILLER_65_2676",
  "FILLER_66_2669", "FILLER_67_2662", "FILLER_67_2670", "FILLER_67_2678", "FILLER_69_2664", "FILLER_70_2665",
  "FILLER_71_2675",
  # fill under spare group ps0 (spare_ps0_*): 30 cells
  "FILLER_9_232", "FILLER_10_227", "FILLER_10_235", "FILLER_11_215", "FILLER_11_223", "FILLER_11_231",
  "FILLER_11_239", "FILLER_11_247", "FILLER_11_251", "FILLER_12_208", "FILLER_12_225", "FILLER_12_233",
  "FILLER_12_241", "FILLER_12_249", "FILLER_12_257", "FILLER_14_244", "FILLER_14_252", "FILLER_14_260",
  "FILLER_15_266", "FILLER_17_226", "FILLER_17_252", "FILLER_17_260", "FILLER_18_244", "FILLER_18_246",
  "FILLER_19_232", "FILLER_19_240", "FILLER_19_244", "FILLER_23_228", "FILLER_23_236", "FILLER_23_244",
  # fill under spare group ps1 (spare_ps1_*): 26 cells
  "FILLER_11_575", "FILLER_11_583", "FILLER_11_591", "FILLER_11_599", "FILLER_11_607", "FILLER_12_576",
  "FILLER_12_596", "FILLER_12_604", "FILLER_14_589", "FILLER_14_597", "FILLER_14_605", "FILLER_14_613",
  "FILLER_14_621", "FILLER_14_625", "FILLER_17_552", "FILLER_17_560", "FILLER_17_564", "FILLER_18_559",
  "FILLER_18_563", "FILLER_18_565", "FILLER_18_587", "FILLER_19_553", "FILLER_19_561", "FILLER_19_569",
  "FILLER_20_561", "FILLER_21_565",
  # fill under spare group ps2 (spare_ps2_*): 27 cells
  "FILLER_29_872", "FILLER_33_867", "FILLER_33_875", "FILLER_33_883", "FILLER_33_891", "FILLER_33_899",
  "FILLER_33_907", "FILLER_33_915", "FILLER_34_928", "FILLER_35_861", "FILLER_35_869", "FILLER_36_890",
  "FILLER_36_906", "FILLER_36_954", "FILLER_38_869", "FILLER_38_877", "FILLER_38_885", "FILLER_38_893",
  "FILLER_38_901", "FILLER_39_885", "FILLER_40_906", "FILLER_40_927", "FILLER_41_886", "FILLER_41_899",
  "FILLER_41_907", "FILLER_41_915", "FILLER_44_912",
  # fill under spare group ps3 (spare_ps3_*): 26 cells
  "FILLER_6_1252", "FILLER_6_1260", "FILLER_6_1268", "FILLER_6_1276", "FILLER_6_1284", "FILLER_7_1260",
  "FILLER_7_1268", "FILLER_8_1249", "FILLER_8_1257", "FILLER_8_1265", "FILLER_8_1273", "FILLER_9_1234",
  "FILLER_9_1242", "FILLER_9_1257", "FILLER_10_1206", "FILLER_10_1214", "FILLER_10_1264", "FILLER_11_1270",
  "FILLER_11_1278", "FILLER_12_1187", "FILLER_12_1195", "FILLER_12_1203", "FILLER_12_1211", "FILLER_12_1219",
  "FILLER_13_1239", "FILLER_13_1241",
  # fill under spare group ps4 (spare_ps4_*): 24 cells
  "FILLER_20_1550", "FILLER_21_1550", "FILLER_23_1511", "FILLER_23_1526", "FILLER_23_1534", "FILLER_23_1538",
  "FILLER_24_1494", "FILLER_24_1502", "FILLER_24_1510", "FILLER_24_1518", "FILLER_24_1526", "FILLER_24_1536",
  "FILLER_24_1544", "FILLER_24_1552", "FILLER_24_1560", "FILLER_24_1564", "FILLER_26_1563", "FILLER_28_1546",
  "FILLER_29_1525", "FILLER_31_1523", "FILLER_31_1531", "FILLER_31_1539", "FILLER_31_1547", "FILLER_31_1555",
  # fill under spare group ps5 (spare_ps5_*): 25 cells
  "FILLER_9_2000", "FILLER_11_1978", "FILLER_11_1986", "FILLER_11_1994", "FILLER_11_2002", "FILLER_11_2010",
  "FILLER_12_1985", "FILLER_12_2033", "FILLER_13_2015", "FILLER_13_2023", "FILLER_13_2031", "FILLER_13_2039",
  "FILLER_14_1980", "FILLER_14_1988", "FILLER_14_2004", "FILLER_14_2012", "FILLER_14_2020", "FILLER_14_2028",
  "FILLER_14_2036", "FILLER_15_2000", "FILLER_15_2008", "FILLER_15_2018", "FILLER_15_2026", "FILLER_15_2028",
  "FILLER_16_1980",
  # fill under spare group ps6 (spare_ps6_*): 26 cells
  "FILLER_16_2358", "FILLER_16_2366", "FILLER_17_2373", "FILLER_17_2381", "FILLER_17_2389", "FILLER_17_2397",
  "FILLER_17_2405", "FILLER_17_2415", "FILLER_18_2347", "FILLER_18_2355", "FILLER_18_2363", "FILLER_18_2371",
  "FILLER_18_2379", "FILLER_18_2387", "FILLER_19_2348", "FILLER_19_2356", "FILLER_19_2364", "FILLER_19_2372",
  "FILLER_19_2380", "FILLER_19_2388", "FILLER_19_2396", "FILLER_23_2440", "FILLER_24_2354", "FILLER_24_2356",
  "FILLER_26_2380", "FILLER_26_2382",
  # fill under spare group ps7 (spare_ps7_*): 22 cells
  "FILLER_8_2756", "FILLER_8_2764", "FILLER_10_2760", "FILLER_11_2790", "FILLER_12_2770", "FILLER_12_2778",
  "FILLER_12_2786", "FILLER_12_2801", "FILLER_13_2784", "FILLER_13_2792", "FILLER_13_2800", "FILLER_13_2808",
  "FILLER_13_2816", "FILLER_14_2801", "FILLER_14_2809", "FILLER_14_2817", "FILLER_15_2791", "FILLER_15_2799",
  "FILLER_15_2807", "FILLER_15_2815", "FILLER_15_2823", "FILLER_15_2831",
]

# PIN ORDER
[[rebuilt]]
committed = "flow/rmh_port_pair/pin_order.csv"
built = "build/rmh_port_pair_1_1/pin_order.csv"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rmh_port_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmh_port_pair_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# BOUNDARY BUDGETS
# Each clk_core cycle is split between the partition and the top as the specification's boundary budgets give it.
[[timing.port]]
name = "*_rx_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "*_tx_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "hd_*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "cr_*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.1, 6.2]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 6.2]

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.1, 4.2]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.1, 4.2]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.1, 4.2]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
