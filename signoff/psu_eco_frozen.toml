# Frozen table of the rank cap change
# Written by eco/frozen_table.py from build/eco/edits.json; regenerate, do not edit.
# The start is the final layout of release 1.1 as the flow rebuilds it. The change removes the
# cells of the old rank choice that no register reads any more, adds the rank cap registers as
# new clock sinks of the release 1.1 tree, and gives them new leaf buffers of their own, fed from
# the tree through small tap buffers.
[frozen]
start = "build/psu/9_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the 84 new registers of the rank cap and the MBIST mends are new sinks of the release 1.1 tree, the 13 eco_cap_clock tap and leaf buffers are the new branches of it that they need, and the 349 other cells are the old logic of the rank choice, the MBIST controller and the fail flags that the change removes"
except = [
  "u_in.cap_table[0][0]$_DFFE_PP_",
  "u_in.cap_table[0][1]$_DFFE_PP_",
  "u_in.cap_table[10][0]$_DFFE_PP_",
  "u_in.cap_table[10][1]$_DFFE_PP_",
  "u_in.cap_table[11][0]$_DFFE_PP_",
  "u_in.cap_table[11][1]$_DFFE_PP_",
  "u_in.cap_table[12][0]$_DFFE_PP_",
  "u_in.cap_table[12][1]$_DFFE_PP_",
  "u_in.cap_table[13][0]$_DFFE_PP_",
  "u_in.cap_table[13][1]$_DFFE_PP_",
  "u_in.cap_table[14][0]$_DFFE_PP_",
  "u_in.cap_table[14][1]$_DFFE_PP_",
  "u_in.cap_table[15][0]$_DFFE_PP_",
  "u_in.cap_table[15][1]$_DFFE_PP_",
  "u_in.cap_table[16][0]$_DFFE_PP_",
  "u_in.cap_table[16][1]$_DFFE_PP_",
  "u_in.cap_table[17][0]$_DFFE_PP_",
  "u_in.cap_table[17][1]$_DFFE_PP_",
  "u_in.cap_table[18][0]$_DFFE_PP_",
  "u_in.cap_table[18][1]$_DFFE_PP_",
  "u_in.cap_table[19][0]$_DFFE_PP_",
  "u_in.cap_table[19][1]$_DFFE_PP_",
  "u_in.cap_table[1][0]$_DFFE_PP_",
  "u_in.cap_table[1][1]$_DFFE_PP_",
  "u_in.cap_table[20][0]$_DFFE_PP_",
  "u_in.cap_table[20][1]$_DFFE_PP_",
  "u_in.cap_table[21][0]$_DFFE_PP_",
  "u_in.cap_table[21][1]$_DFFE_PP_",
  "u_in.cap_table[22][0]$_DFFE_PP_",
  "u_in.cap_table[22][1]$_DFFE_PP_",
  "u_in.cap_table[23][0]$_DFFE_PP_",
  "u_in.cap_table[23][1]$_DFFE_PP_",
  "u_in.cap_table[24][0]$_DFFE_PP_",
  "u_in.cap_table[24][1]$_DFFE_PP_",
  "u_in.cap_table[25][0]$_DFFE_PP_",
  "u_in.cap_table[25][1]$_DFFE_PP_",
  "u_in.cap_table[26][0]$_DFFE_PP_",
  "u_in.cap_table[26][1]$_DFFE_PP_",
  "u_in.cap_table[27][0]$_DFFE_PP_",
  "u_in.cap_table[27][1]$_DFFE_PP_",
  "u_in.cap_table[28][0]$_DFFE_PP_",
  "u_in.cap_table[28][1]$_DFFE_PP_",
  "u_in.cap_table[29][0]$_DFFE_PP_",
  "u_in.cap_table[29][1]$_DFFE_PP_",
  "u_in.cap_table[2][0]$_DFFE_PP_",
  "u_in.cap_table[2][1]$_DFFE_PP_",
  "u_in.cap_table[30][0]$_DFFE_PP_",
  "u_in.cap_table[30][1]$_DFFE_PP_",
  "u_in.cap_table[31][0]$_DFFE_PP_",
  "u_in.cap_table[31][1]$_DFFE_PP_",
  "u_in.cap_table[3][0]$_DFFE_PP_",
  "u_in.cap_table[3][1]$_DFFE_PP_",
  "u_in.cap_table[4][0]$_DFFE_PP_",
  "u_in.cap_table[4][1]$_DFFE_PP_",
  "u_in.cap_table[5][0]$_DFFE_PP_",
  "u_in.cap_table[5][1]$_DFFE_PP_",
  "u_in.cap_table[6][0]$_DFFE_PP_",
  "u_in.cap_table[6][1]$_DFFE_PP_",
  "u_in.cap_table[7][0]$_DFFE_PP_",
  "u_in.cap_table[7][1]$_DFFE_PP_",
  "u_in.cap_table[8][0]$_DFFE_PP_",
  "u_in.cap_table[8][1]$_DFFE_PP_",
  "u_in.cap_table[9][0]$_DFFE_PP_",
  "u_in.cap_table[9][1]$_DFFE_PP_",
  "u_in.queue_cap[0][0]$_DFFE_PP_",
  "u_in.queue_cap[0][1]$_DFFE_PP_",
  "u_in.queue_cap[1][0]$_DFFE_PP_",
  "u_in.queue_cap[1][1]$_DFFE_PP_",
  "u_in.queue_cap[2][0]$_DFFE_PP_",
  "u_in.queue_cap[2][1]$_DFFE_PP_",
  "u_in.queue_cap[3][0]$_DFFE_PP_",
  "u_in.queue_cap[3][1]$_DFFE_PP_",
  "u_mbist.settle_count[0]$_DFFE_PP_",
  "u_mbist.settle_count[1]$_DFFE_PP_",
  "u_sel.entry_cap[0][0]$_DFFE_PP_",
  "u_sel.entry_cap[0][1]$_DFFE_PP_",
  "u_sel.entry_cap[1][0]$_DFFE_PP_",
  "u_sel.entry_cap[1][1]$_DFFE_PP_",
  "u_sel.entry_cap[2][0]$_DFFE_PP_",
  "u_sel.entry_cap[2][1]$_DFFE_PP_",
  "u_sel.entry_cap[3][0]$_DFFE_PP_",
  "u_sel.entry_cap[3][1]$_DFFE_PP_",
  "u_seq.ctx_cap[0]$_DFFE_PP_",
  "u_seq.ctx_cap[1]$_DFFE_PP_",
  "eco_cap_clock_leaf_1",
  "eco_cap_clock_leaf_10",
  "eco_cap_clock_leaf_12",
  "eco_cap_clock_leaf_3",
  "eco_cap_clock_leaf_5",
  "eco_cap_clock_leaf_7",
  "eco_cap_clock_leaf_8",
  "eco_cap_clock_tap_0",
  "eco_cap_clock_tap_11",
  "eco_cap_clock_tap_2",
  "eco_cap_clock_tap_4",
  "eco_cap_clock_tap_6",
  "eco_cap_clock_tap_9",
  "_096244_",
  "_096258_",
  "_096262_",
  "_096264_",
  "_096265_",
  "_096266_",
  "_096268_",
  "_097531_",
  "_097557_",
  "_097558_",
  "_097559_",
  "_098086_",
  "_098087_",
  "_098088_",
  "_098089_",
  "_098090_",
  "_098091_",
  "_098092_",
  "_098093_",
  "_098094_",
  "_098095_",
  "_098096_",
  "_098097_",
  "_098098_",
  "_098099_",
  "_098100_",
  "_098101_",
  "_098103_",
  "_098104_",
  "_098105_",
  "_098106_",
  "_098107_",
  "_098108_",
  "_098109_",
  "_098110_",
  "_098111_",
  "_098112_",
  "_098113_",
  "_098114_",
  "_098115_",
  "_098116_",
  "_098117_",
  "_098118_",
  "_098119_",
  "_098120_",
  "_098121_",
  "_098122_",
  "_098123_",
  "_098124_",
  "_098125_",
  "_110988_",
  "_111674_",
  "_119151_",
  "_119152_",
  "_119153_",
  "_119154_",
  "_119155_",
  "_119156_",
  "_119157_",
  "_119158_",
  "_119159_",
  "_119160_",
  "_119161_",
  "_119162_",
  "_119163_",
  "_119164_",
  "_119165_",
  "_119166_",
  "_119167_",
  "_119168_",
  "_119169_",
  "_119170_",
  "_119171_",
  "_119172_",
  "_119173_",
  "_119174_",
  "_119175_",
  "_119176_",
  "_119177_",
  "_119178_",
  "_119179_",
  "_119180_",
  "_119181_",
  "_119182_",
  "_119183_",
  "_119185_",
  "_119186_",
  "_119187_",
  "_119188_",
  "_119189_",
  "_119190_",
  "_119191_",
  "_119192_",
  "_119193_",
  "_119194_",
  "_119195_",
  "_121200_",
  "_121201_",
  "_121202_",
  "_121203_",
  "_121204_",
  "_121205_",
  "_121206_",
  "_121207_",
  "_121208_",
  "_121209_",
  "_121210_",
  "_121211_",
  "_121212_",
  "_121213_",
  "_121290_",
  "_121291_",
  "_121292_",
  "_121293_",
  "_121294_",
  "_121295_",
  "_121296_",
  "_121297_",
  "_121298_",
  "_121299_",
  "_121300_",
  "_121301_",
  "_121302_",
  "_121303_",
  "_121305_",
  "_121306_",
  "_121307_",
  "_121308_",
  "_121309_",
  "_121310_",
  "_121311_",
  "_121312_",
  "_121313_",
  "_121314_",
  "_121315_",
  "_121316_",
  "_121317_",
  "_121319_",
  "_121461_",
  "_121463_",
  "_122082_",
  "_128657_",
  "_128658_",
  "_129507_",
  "_129532_",
  "_131115_",
  "_132150_",
  "_132161_",
  "_132162_",
  "_132163_",
  "_132164_",
  "_132166_",
  "_132167_",
  "_132168_",
  "_132169_",
  "_132170_",
  "_132171_",
  "_132172_",
  "_132173_",
  "_132174_",
  "_132175_",
  "_132176_",
  "_132177_",
  "_132178_",
  "_132179_",
  "_132180_",
  "_132181_",
  "_132182_",
  "_132183_",
  "_132184_",
  "_132185_",
  "_132186_",
  "_132187_",
  "_132188_",
  "_132189_",
  "_132190_",
  "_132191_",
  "_132192_",
  "_132193_",
  "_132194_",
  "_132195_",
  "_132196_",
  "_132197_",
  "_132198_",
  "_132199_",
  "_132200_",
  "_132201_",
  "_132202_",
  "_132203_",
  "_132204_",
  "_132205_",
  "_136935_",
  "_136936_",
  "_136937_",
  "_136938_",
  "_136939_",
  "_136940_",
  "_136941_",
  "_136942_",
  "_136943_",
  "_136944_",
  "_136945_",
  "_136946_",
  "_136947_",
  "_136948_",
  "_136949_",
  "_136950_",
  "_136951_",
  "_136952_",
  "_136953_",
  "_136954_",
  "_136955_",
  "_136956_",
  "_136957_",
  "_136958_",
  "_136959_",
  "_136960_",
  "_136961_",
  "_136962_",
  "_136963_",
  "_136964_",
  "_136965_",
  "_136966_",
  "_136967_",
  "_136968_",
  "_136969_",
  "_136970_",
  "_136971_",
  "_136972_",
  "_136973_",
  "_136974_",
  "_136975_",
  "_136976_",
  "_136977_",
  "_136978_",
  "_136979_",
  "_136980_",
  "_136981_",
  "_136982_",
  "_136983_",
  "_136984_",
  "_136985_",
  "_143481_",
  "_143482_",
  "_143483_",
  "_143484_",
  "_143485_",
  "_143486_",
  "_143683_",
  "_143684_",
  "_143800_",
  "_143801_",
  "_144467_",
  "_150610_",
  "_150611_",
  "_150612_",
  "_150613_",
  "_151381_",
  "_152655_",
  "_152656_",
  "_152659_",
  "_152660_",
  "_152661_",
  "_152662_",
  "_152664_",
  "_154986_",
  "_154987_",
  "_154988_",
  "_154989_",
  "load_slew19713",
  "rebuffer1000",
  "rebuffer1001",
  "rebuffer1004",
  "rebuffer1008",
  "rebuffer1012",
  "rebuffer1020",
  "rebuffer1034",
  "rebuffer11953",
  "rebuffer11955",
  "rebuffer11974",
  "rebuffer13770",
  "rebuffer13771",
  "rebuffer13772",
  "rebuffer14664",
  "rebuffer15542",
  "rebuffer15543",
  "rebuffer17065",
  "rebuffer17066",
  "rebuffer17445",
  "rebuffer20856",
  "rebuffer20857",
  "rebuffer20858",
  "rebuffer20859",
  "rebuffer21835",
  "rebuffer22748",
  "rebuffer22793",
  "rebuffer23771",
  "rebuffer23777",
  "rebuffer23779",
  "rebuffer23780",
  "rebuffer23784",
  "rebuffer23787",
  "rebuffer26728",
  "rebuffer27541",
  "rebuffer27542",
  "rebuffer2769",
  "rebuffer2779",
  "rebuffer2780",
  "rebuffer2783",
  "rebuffer2784",
  "rebuffer27942",
  "rebuffer2795",
  "rebuffer2796",
  "rebuffer28058",
  "rebuffer28435",
  "rebuffer28436",
  "rebuffer29111",
  "rebuffer3852",
  "rebuffer6426",
  "rebuffer6427",
  "rebuffer6429",
  "rebuffer6431",
  "rebuffer6888",
  "rebuffer6891",
  "rebuffer6892",
  "rebuffer908",
  "rebuffer910",
  "rebuffer939",
  "rebuffer966",
  "rebuffer969",
  "rebuffer980",
  "rebuffer986",
  "rebuffer994",
  "rebuffer996",
  "rebuffer999",
  "remap23011",
  "remap23034",
  "remap23042",
  "remap23055",
  "remap26919",
  "remap28574",
  "remap28594",
  "remap28667",
  "remap28668",
  "remap28808",
  "remap28965",
  "remap28966",
  "remap36719",
  "remap36720"
]
