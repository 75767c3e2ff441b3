# Written by scripts/eco_frozen.py from the ECO stage of release 1.2 (make eco-frozen).
[frozen]
start = "build/tir_top/final/tir_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO of release 1.2 sweeps the 635 cells of the old logic of the changed registers that nothing reads any more, and clocks its 43 new registers from the leaf net of their nearest register"
except = [
    "_31511_",
    "_31516_",
    "_31517_",
    "_31518_",
    "_31519_",
    "_31520_",
    "_31523_",
    "_31570_",
    "_31574_",
    "_31575_",
    "_31576_",
    "_31577_",
    "_31593_",
    "_31594_",
    "_31603_",
    "_31605_",
    "_31615_",
    "_31616_",
    "_31618_",
    "_31619_",
    "_31620_",
    "_31621_",
    "_31622_",
    "_31624_",
    "_31625_",
    "_31626_",
    "_31627_",
    "_31628_",
    "_31637_",
    "_31639_",
    "_31648_",
    "_31656_",
    "_31658_",
    "_31666_",
    "_31668_",
    "_31677_",
    "_31679_",
    "_31687_",
    "_31689_",
    "_31697_",
    "_31699_",
    "_31708_",
    "_31710_",
    "_31718_",
    "_31720_",
    "_31729_",
    "_31731_",
    "_31739_",
    "_31741_",
    "_31750_",
    "_31752_",
    "_31760_",
    "_31762_",
    "_31770_",
    "_31772_",
    "_31781_",
    "_31783_",
    "_31791_",
    "_31793_",
    "_31801_",
    "_31803_",
    "_31813_",
    "_31814_",
    "_31822_",
    "_31824_",
    "_31833_",
    "_31841_",
    "_31843_",
    "_31853_",
    "_31854_",
    "_31863_",
    "_31864_",
    "_31874_",
    "_31875_",
    "_31883_",
    "_31885_",
    "_31887_",
    "_31888_",
    "_31889_",
    "_31890_",
    "_31891_",
    "_31892_",
    "_31893_",
    "_31894_",
    "_31895_",
    "_31896_",
    "_31904_",
    "_31906_",
    "_31907_",
    "_31914_",
    "_31919_",
    "_31923_",
    "_31924_",
    "_31937_",
    "_31962_",
    "_31963_",
    "_31964_",
    "_31965_",
    "_31966_",
    "_31968_",
    "_31970_",
    "_31972_",
    "_31973_",
    "_33115_",
    "_33116_",
    "_33117_",
    "_33118_",
    "_33119_",
    "_33124_",
    "_33125_",
    "_33126_",
    "_33127_",
    "_33135_",
    "_33137_",
    "_33144_",
    "_33146_",
    "_33153_",
    "_33155_",
    "_33163_",
    "_33165_",
    "_33172_",
    "_33174_",
    "_33191_",
    "_33192_",
    "_33200_",
    "_33201_",
    "_33209_",
    "_33210_",
    "_33217_",
    "_33219_",
    "_33227_",
    "_33228_",
    "_33236_",
    "_33237_",
    "_33244_",
    "_33246_",
    "_33254_",
    "_33255_",
    "_33262_",
    "_33264_",
    "_33272_",
    "_33273_",
    "_33280_",
    "_33282_",
    "_33290_",
    "_33291_",
    "_33299_",
    "_33300_",
    "_33307_",
    "_33309_",
    "_33317_",
    "_33318_",
    "_33326_",
    "_33327_",
    "_33334_",
    "_33336_",
    "_33344_",
    "_33345_",
    "_33353_",
    "_33354_",
    "_33362_",
    "_33363_",
    "_33370_",
    "_33372_",
    "_33380_",
    "_33381_",
    "_33388_",
    "_33390_",
    "_33398_",
    "_33399_",
    "_33406_",
    "_33408_",
    "_33416_",
    "_33417_",
    "_34601_",
    "_34602_",
    "_34658_",
    "_34660_",
    "_34663_",
    "_34664_",
    "_34680_",
    "_34681_",
    "_34682_",
    "_34699_",
    "_34705_",
    "_34712_",
    "_34713_",
    "_34714_",
    "_34719_",
    "_34720_",
    "_34721_",
    "_34722_",
    "_34724_",
    "_34726_",
    "_34728_",
    "_34729_",
    "_34757_",
    "_34759_",
    "_34760_",
    "_34774_",
    "_34775_",
    "_34777_",
    "_34779_",
    "_34780_",
    "_34781_",
    "_34782_",
    "_34783_",
    "_34784_",
    "_34785_",
    "_34799_",
    "_34800_",
    "_34802_",
    "_34804_",
    "_34805_",
    "_34806_",
    "_34807_",
    "_34808_",
    "_34809_",
    "_34810_",
    "_34811_",
    "_34812_",
    "_34814_",
    "_34815_",
    "_34816_",
    "_34817_",
    "_34832_",
    "_34833_",
    "_34834_",
    "_34835_",
    "_34836_",
    "_34838_",
    "_34839_",
    "_34840_",
    "_34855_",
    "_34856_",
    "_34873_",
    "_34875_",
    "_34876_",
    "_34877_",
    "_34878_",
    "_34879_",
    "_34880_",
    "_34881_",
    "_34882_",
    "_34883_",
    "_34884_",
    "_34885_",
    "_34886_",
    "_34887_",
    "_34892_",
    "_34894_",
    "_34895_",
    "_34896_",
    "_34897_",
    "_34898_",
    "_34899_",
    "_34900_",
    "_34901_",
    "_34902_",
    "_34903_",
    "_34908_",
    "_34910_",
    "_34911_",
    "_34912_",
    "_34913_",
    "_34914_",
    "_34915_",
    "_34916_",
    "_34917_",
    "_34918_",
    "_34919_",
    "_34924_",
    "_34926_",
    "_34927_",
    "_34928_",
    "_34929_",
    "_34930_",
    "_34931_",
    "_34932_",
    "_34933_",
    "_34934_",
    "_34935_",
    "_34940_",
    "_34942_",
    "_34943_",
    "_34944_",
    "_34945_",
    "_34946_",
    "_34949_",
    "_34950_",
    "_34955_",
    "_34957_",
    "_34958_",
    "_34959_",
    "_34960_",
    "_34961_",
    "_34975_",
    "_34976_",
    "_34977_",
    "_34978_",
    "_34981_",
    "_34982_",
    "_34987_",
    "_34989_",
    "_34990_",
    "_34991_",
    "_34992_",
    "_34993_",
    "_34996_",
    "_34997_",
    "_35002_",
    "_35003_",
    "_35005_",
    "_35006_",
    "_35007_",
    "_35008_",
    "_35009_",
    "_35010_",
    "_35011_",
    "_35012_",
    "_35013_",
    "_35014_",
    "_35015_",
    "_35016_",
    "_35017_",
    "_35018_",
    "_35019_",
    "_35020_",
    "_35021_",
    "_35022_",
    "_35023_",
    "_35024_",
    "_35025_",
    "_35026_",
    "_35027_",
    "_35028_",
    "_35029_",
    "_35030_",
    "_35031_",
    "_35032_",
    "_35033_",
    "_35034_",
    "_35035_",
    "_35036_",
    "_35037_",
    "_35038_",
    "_35039_",
    "_35040_",
    "_35041_",
    "_35042_",
    "_35043_",
    "_35044_",
    "_35045_",
    "_35046_",
    "_35047_",
    "_35048_",
    "_35049_",
    "_35050_",
    "_35051_",
    "_35052_",
    "_35053_",
    "_35054_",
    "_35055_",
    "_35056_",
    "_35057_",
    "_35058_",
    "_35059_",
    "_35060_",
    "_35061_",
    "_35062_",
    "_35063_",
    "_35064_",
    "_35065_",
    "_35066_",
    "_35067_",
    "_35068_",
    "_35069_",
    "_35070_",
    "_35071_",
    "_35072_",
    "_35073_",
    "_35074_",
    "_35075_",
    "_35076_",
    "_35077_",
    "_35078_",
    "_35079_",
    "_35080_",
    "_35081_",
    "_35082_",
    "_35083_",
    "_35084_",
    "_35085_",
    "_35086_",
    "_35087_",
    "_35088_",
    "_35089_",
    "_35090_",
    "_35091_",
    "_35092_",
    "_35093_",
    "_35094_",
    "_35095_",
    "_35096_",
    "_35097_",
    "_35098_",
    "_35099_",
    "_35100_",
    "_35101_",
    "_35102_",
    "_35103_",
    "_35104_",
    "_35105_",
    "_35106_",
    "_35107_",
    "_35108_",
    "_35109_",
    "_35110_",
    "_35111_",
    "_35112_",
    "_35113_",
    "_35114_",
    "_35115_",
    "_35116_",
    "_35117_",
    "_35118_",
    "_35119_",
    "_35120_",
    "_35121_",
    "_35122_",
    "_35123_",
    "_35124_",
    "_35125_",
    "_35126_",
    "_35127_",
    "_35128_",
    "_35129_",
    "_35130_",
    "_35131_",
    "_35132_",
    "_35133_",
    "_35134_",
    "_35135_",
    "_35136_",
    "_35137_",
    "_35138_",
    "_35139_",
    "_35140_",
    "_35141_",
    "_35142_",
    "_35143_",
    "_35144_",
    "_35145_",
    "_35146_",
    "_35147_",
    "_35148_",
    "_35149_",
    "_35150_",
    "_35151_",
    "_35152_",
    "_35153_",
    "_35154_",
    "_35155_",
    "_35156_",
    "_35157_",
    "_35158_",
    "_35159_",
    "_35160_",
    "_35161_",
    "_35162_",
    "_35163_",
    "_35164_",
    "_35165_",
    "_35166_",
    "_35167_",
    "_35168_",
    "_35169_",
    "_35170_",
    "_35171_",
    "_35172_",
    "_35173_",
    "_35174_",
    "_35175_",
    "_35176_",
    "_35177_",
    "_35178_",
    "_35179_",
    "_35180_",
    "_35181_",
    "_35182_",
    "_35183_",
    "_35184_",
    "_35185_",
    "_35186_",
    "_35187_",
    "_35188_",
    "_35189_",
    "_35190_",
    "_35191_",
    "_35192_",
    "_35193_",
    "_35194_",
    "_35195_",
    "_35196_",
    "_35197_",
    "_35198_",
    "_35199_",
    "_35200_",
    "_35201_",
    "_35202_",
    "_35203_",
    "_35204_",
    "_35205_",
    "_35206_",
    "_35207_",
    "_35208_",
    "_35209_",
    "_35210_",
    "_35211_",
    "_35212_",
    "_35213_",
    "_35214_",
    "_35215_",
    "_35216_",
    "_35217_",
    "_35218_",
    "_35219_",
    "_35220_",
    "_38038_",
    "_38039_",
    "_38041_",
    "_38042_",
    "_38046_",
    "_38047_",
    "_38053_",
    "_38054_",
    "_38056_",
    "_38057_",
    "_38059_",
    "_38063_",
    "_38064_",
    "_38065_",
    "_41035_",
    "_41036_",
    "_41037_",
    "_41038_",
    "_41039_",
    "_41040_",
    "_41041_",
    "_41042_",
    "_41043_",
    "_41044_",
    "_41046_",
    "_41047_",
    "_41048_",
    "_41049_",
    "_41050_",
    "_41053_",
    "_41054_",
    "_41055_",
    "_41056_",
    "_41057_",
    "_41484_",
    "_41486_",
    "_41487_",
    "_41488_",
    "_41491_",
    "_41505_",
    "_41506_",
    "_41608_",
    "hold11617",
    "hold12506",
    "hold8260",
    "hold8261",
    "hold8262",
    "hold8266",
    "hold8267",
    "hold8268",
    "hold8384",
    "hold8385",
    "hold8413",
    "hold8414",
    "hold8415",
    "hold8590",
    "hold8591",
    "hold8592",
    "hold8683",
    "hold8684",
    "hold8685",
    "hold8696",
    "hold8697",
    "hold8698",
    "hold8699",
    "hold8700",
    "hold8701",
    "hold8702",
    "hold8703",
    "hold8748",
    "hold8749",
    "hold8760",
    "hold8761",
    "hold8788",
    "hold8789",
    "hold8866",
    "hold8867",
    "hold8994",
    "rebuffer10274",
    "rebuffer2290",
    "rebuffer2292",
    "rebuffer2295",
    "rebuffer2297",
    "rebuffer2315",
    "rebuffer2368",
    "rebuffer2714",
    "rebuffer4023",
    "rebuffer4105",
    "rebuffer4106",
    "rebuffer4150",
    "rebuffer5006",
    "rebuffer5088",
    "rebuffer5160",
    "rebuffer5166",
    "rebuffer5167",
    "rebuffer5177",
    "rebuffer5178",
    "rebuffer6099",
    "rebuffer6100",
    "rebuffer6102",
    "rebuffer6310",
    "rebuffer6311",
    "rebuffer6340",
    "rebuffer6342",
    "rebuffer6343",
    "remap6407",
    "remap6408",
    "u_ring.clip_clear$_SDFF_PP0_",
    "u_ring.clip_count[0]$_SDFFE_PP0P_",
    "u_ring.clip_count[10]$_SDFFE_PP0P_",
    "u_ring.clip_count[11]$_SDFFE_PP0P_",
    "u_ring.clip_count[12]$_SDFFE_PP0P_",
    "u_ring.clip_count[13]$_SDFFE_PP0P_",
    "u_ring.clip_count[14]$_SDFFE_PP0P_",
    "u_ring.clip_count[15]$_SDFFE_PP0P_",
    "u_ring.clip_count[16]$_SDFFE_PP0P_",
    "u_ring.clip_count[17]$_SDFFE_PP0P_",
    "u_ring.clip_count[18]$_SDFFE_PP0P_",
    "u_ring.clip_count[19]$_SDFFE_PP0P_",
    "u_ring.clip_count[1]$_SDFFE_PP0P_",
    "u_ring.clip_count[20]$_SDFFE_PP0P_",
    "u_ring.clip_count[21]$_SDFFE_PP0P_",
    "u_ring.clip_count[22]$_SDFFE_PP0P_",
    "u_ring.clip_count[23]$_SDFFE_PP0P_",
    "u_ring.clip_count[24]$_SDFFE_PP0P_",
    "u_ring.clip_count[25]$_SDFFE_PP0P_",
    "u_ring.clip_count[26]$_SDFFE_PP0P_",
    "u_ring.clip_count[27]$_SDFFE_PP0P_",
    "u_ring.clip_count[28]$_SDFFE_PP0P_",
    "u_ring.clip_count[29]$_SDFFE_PP0P_",
    "u_ring.clip_count[2]$_SDFFE_PP0P_",
    "u_ring.clip_count[30]$_SDFFE_PP0P_",
    "u_ring.clip_count[31]$_SDFFE_PP0P_",
    "u_ring.clip_count[3]$_SDFFE_PP0P_",
    "u_ring.clip_count[4]$_SDFFE_PP0P_",
    "u_ring.clip_count[5]$_SDFFE_PP0P_",
    "u_ring.clip_count[6]$_SDFFE_PP0P_",
    "u_ring.clip_count[7]$_SDFFE_PP0P_",
    "u_ring.clip_count[8]$_SDFFE_PP0P_",
    "u_ring.clip_count[9]$_SDFFE_PP0P_",
    "u_ring.clip_seen$_SDFF_PP0_",
    "u_ring.output_clipped$_SDFFE_PP0P_",
    "u_sum.sample_clip[0]$_SDFF_PP0_",
    "u_sum.sample_clip[1]$_SDFF_PP0_",
    "u_sum.sample_clip[2]$_SDFF_PP0_",
    "u_sum.sample_clip[3]$_SDFF_PP0_",
    "u_sum.sample_clip[4]$_SDFF_PP0_",
    "u_sum.sample_clip[5]$_SDFF_PP0_",
    "u_sum.sample_clip[6]$_SDFF_PP0_",
    "u_sum.sample_clip[7]$_SDFF_PP0_",
]
