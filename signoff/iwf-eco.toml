include = "signoff/iwf.limits.toml"
design = "eco/design.json"
patience = 3

related_clocks = [["core_clk", "cfg_clk"]]

# Release 1.2: the ECO's build folder, and release 1.1's, where the ECO starts; another run is
# judged with -D flow=FOLDER
[vars]
flow = "build/eco"
base = "build/flow"

[files]
synth = "$flow/synth/iwf.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views: the committed copies equal the ones that make handoff built from this layout
[[rebuilt]]
built = "$flow/handoff/iwf.lef"
committed = "views/iwf.lef"

[[rebuilt]]
built = "$flow/handoff/iwf_ss.lib"
committed = "views/iwf_ss.lib"

[[rebuilt]]
built = "$flow/handoff/iwf_tt.lib"
committed = "views/iwf_tt.lib"

[[rebuilt]]
built = "$flow/handoff/iwf_ff.lib"
committed = "views/iwf_ff.lib"

[[rebuilt]]
built = "$flow/handoff/iwf_shift_ss.lib"
committed = "views/iwf_shift_ss.lib"

[[rebuilt]]
built = "$flow/handoff/iwf_shift_ff.lib"
committed = "views/iwf_shift_ff.lib"

[[rebuilt]]
built = "$flow/handoff/iwf_pins.csv"
committed = "views/iwf_pins.csv"

# The ECO on release 1.1's routed layout keeps its pins, outline and placement
[frozen]
start = "$base/final.def"
keep = ["pins", "pin_order", "outline", "placement", "ports", "clock_tree"]
except = [
  "_173454_", "_173457_", "_173598_", "_173601_", "_173957_", "_173959_", "_173962_", "_173963_",
  "_173965_", "_173966_", "_173967_", "_173968_", "_173977_", "_173979_", "_173993_", "_173999_",
  "_174000_", "_174001_", "_174002_", "_174032_", "_174034_", "_174307_", "_174308_", "_174316_",
  "_174318_", "_174319_", "_174321_", "_174326_", "_174336_", "_174360_", "_174362_", "_174363_",
  "_174365_", "_174375_", "_174379_", "_174383_", "_174387_", "_174389_", "_174390_", "_174391_",
  "_174751_", "_174754_", "_174755_", "_174756_", "_174797_", "_174800_", "_174802_", "_174803_",
  "_174827_", "_174830_", "_174832_", "_174833_", "_174834_", "_174853_", "_174860_", "_174863_",
  "_174872_", "_175003_", "_175004_", "_175006_", "_175007_", "_175008_", "_175009_", "_175010_",
  "_175011_", "_175012_", "_175013_", "_175016_", "_175017_", "_175018_", "_175020_", "_175025_",
  "_175026_", "_175027_", "_175029_", "_175031_", "_175033_", "_175039_", "_175040_", "_175041_",
  "_175043_", "_175045_", "_175060_", "_175061_", "_175083_", "_175084_", "_175085_", "_175086_",
  "_175090_", "_175101_", "_175103_", "_175106_", "_175109_", "_175110_", "_175111_", "_175113_",
  "_175114_", "_175115_", "_175119_", "_175120_", "_175128_", "_175129_", "_175130_", "_175131_",
  "_175132_", "_175138_", "_175139_", "_175140_", "_175141_", "_175143_", "_175144_", "_175147_",
  "_175148_", "_175153_", "_175155_", "_175156_", "_175157_", "_175428_", "_175429_", "_175430_",
  "_175431_", "_175432_", "_175510_", "_175511_", "_179432_", "_179449_", "_179670_", "_180497_",
  "_180527_", "_180540_", "_180545_", "_180798_", "_180799_", "_180801_", "_180804_", "_180805_",
  "_181991_", "_182103_", "_182656_", "_182753_", "_182755_", "_182756_", "_183506_", "_183550_",
  "_183552_", "_183554_", "_183556_", "_183557_", "_183559_", "_183560_", "_183576_", "_183579_",
  "_183582_", "_183639_", "_183648_", "_183667_", "_183775_", "_183777_", "_183828_", "_183829_",
  "_183831_", "_183832_", "_183835_", "_183922_", "_183923_", "_183925_", "_184468_", "_184470_",
  "_184471_", "_184489_", "_184490_", "_184507_", "_184537_", "_184539_", "_184557_", "_184580_",
  "_184708_", "_184709_", "_184719_", "_184720_", "_184740_", "_184747_", "_184750_", "_184787_",
  "_184788_", "_184789_", "_184795_", "_184796_", "_184797_", "_184798_", "_184799_", "_184801_",
  "_185024_", "_185025_", "_185026_", "_185028_", "_185029_", "_185034_", "_185035_", "_185036_",
  "_185119_", "_185120_", "_185121_", "_185128_", "_185129_", "_185130_", "_185132_", "_185135_",
  "_185144_", "_185146_", "_185148_", "_185149_", "_185715_", "_185716_", "_185717_", "_185736_",
  "_185737_", "_185738_", "_185739_", "_185956_", "_186426_", "_186428_", "_190407_", "_191102_",
  "_191105_", "_191116_", "_191975_", "_192393_", "_192394_", "_195738_", "_195741_", "_195811_",
  "_196500_", "_197307_", "_210037_", "_210098_", "_210116_", "_210117_", "_210119_", "_210121_",
  "_210125_", "_210204_", "_210206_", "_210207_", "_210209_", "_210210_", "_210211_", "_210212_",
  "_210213_", "_210214_", "_210217_", "_210218_", "_210219_", "_210220_", "_210221_", "_210222_",
  "_210223_", "_210224_", "_210226_", "_210231_", "_210232_", "_210237_", "_210238_", "_210239_",
  "_210242_", "_210291_", "_210293_", "_210294_", "_210296_", "_210301_", "_210302_", "_210358_",
  "_210360_", "_210370_", "_210375_", "_210376_", "_210378_", "_210379_", "_210381_", "_210386_",
  "_210387_", "_210388_", "_210389_", "_210390_", "_210392_", "_210393_", "_210394_", "_210400_",
  "_210401_", "_213046_", "_214095_", "_214096_", "_214106_", "_214129_", "_214130_", "_214238_",
  "_214239_", "_215016_", "_215024_", "_215091_", "_215094_", "_215648_", "_215651_", "_215655_",
  "_215656_", "_215658_", "_215895_", "_216759_", "_216766_", "_216768_", "_216770_", "_216772_",
  "_216776_", "_216778_", "_216780_", "_216781_", "_216782_", "_216783_", "_216784_", "_216785_",
  "_216790_", "_216791_", "_216793_", "_216797_", "_216800_", "_216806_", "_216807_", "_216808_",
  "_216809_", "_216811_", "_216813_", "_216821_", "_216823_", "_216824_", "_216826_", "_216831_",
  "_216832_", "_216835_", "_216836_", "_216838_", "_216839_", "_216842_", "_216846_", "_216855_",
  "_216857_", "_216859_", "_216860_", "_216862_", "_216863_", "_216864_", "_216865_", "_216866_",
  "_216867_", "_216868_", "_216871_", "_216872_", "_216875_", "_216876_", "_216879_", "_216880_",
  "_216881_", "_216888_", "_216889_", "_216891_", "_216895_", "_216896_", "_216898_", "_216899_",
  "_216900_", "_216901_", "_216902_", "_216903_", "_216905_", "_216909_", "_216916_", "_216917_",
  "_216982_", "_216983_", "_217013_", "_217015_", "_217017_", "_217018_", "_217019_", "_217020_",
  "_217021_", "_217022_", "_217026_", "_217028_", "_217029_", "_217038_", "_217040_", "_217042_",
  "_217044_", "_217046_", "_217047_", "_217049_", "_217052_", "_217053_", "_217054_", "_217055_",
  "_217059_", "_217065_", "_217186_", "_219634_", "_219635_", "_219971_", "_222860_", "_223188_",
  "_233297_", "_234407_", "_234409_", "_234419_", "_236571_", "_236641_", "_236642_", "_236643_",
  "_236644_", "_236645_", "_236646_", "_236647_", "_236650_", "_236651_", "_236653_", "_236654_",
  "_236660_", "_236783_", "_236953_", "_236954_", "_236955_", "_236956_", "_236957_", "_236958_",
  "_236959_", "_236960_", "_236961_", "_236962_", "_236963_", "_236964_", "_236965_", "_236967_",
  "_236968_", "_236969_", "_236970_", "_237148_", "_237149_", "_237150_", "_237151_", "_237154_",
  "_237160_", "_237161_", "_237163_", "_237165_", "_237167_", "_237168_", "_237170_", "_237171_",
  "_237174_", "_237275_", "_237276_", "_237277_", "_237278_", "_237279_", "_237280_", "_237337_",
  "_237338_", "_237554_", "_237706_", "_237709_", "_237712_", "_237714_", "_237716_", "_237717_",
  "_237804_", "_237869_", "_238138_", "_238267_", "_238321_", "_240578_", "_240980_", "_241435_",
  "_241436_", "_241437_", "_241438_", "_241439_", "_241440_", "_241441_", "_241442_", "_241443_",
  "_241444_", "_241445_", "_241446_", "_241447_", "_241448_", "_241449_", "_241450_", "_241451_",
  "_241527_", "_241529_", "_241532_", "_241564_", "_241565_", "_241566_", "_241567_", "_241568_",
  "_241569_", "_241570_", "_241639_", "_241640_", "_241644_", "_241674_", "_241681_", "_241682_",
  "_241683_", "_241688_", "_241733_", "_241734_", "_241735_", "_248928_", "_249071_", "_249247_",
  "_249849_", "_249850_", "_249851_", "_249852_", "_249853_", "_249919_", "_249920_", "_251055_",
  "_251063_", "_251066_", "_251072_", "_251074_", "_251077_", "_251078_", "_251084_", "_251085_",
  "_251086_", "_251088_", "_251089_", "_251090_", "_251815_", "_251816_", "_251818_", "_251821_",
  "_251866_", "_251867_", "_251870_", "_251871_", "_251880_", "_251881_", "_251882_", "_251883_",
  "_251884_", "_251885_", "_251886_", "_251887_", "_251888_", "_251889_", "_251890_", "_251891_",
  "_251892_", "_251893_", "_251894_", "_251895_", "_251896_", "_251897_", "_251898_", "_251899_",
  "_251900_", "_251901_", "_251902_", "_251903_", "_251904_", "_251905_", "_251906_", "_251907_",
  "_251908_", "_251909_", "_251910_", "_251911_", "_251912_", "_251913_", "_251914_", "_251916_",
  "_251917_", "_251918_", "_251919_", "_251920_", "_251921_", "_251922_", "_251923_", "_251924_",
  "_251925_", "_251926_", "_251927_", "_251928_", "_251929_", "_251930_", "_251931_", "_251932_",
  "_251933_", "_251934_", "_251935_", "_251936_", "_251997_", "_251998_", "_252031_", "_252032_",
  "_252033_", "_252034_", "_252035_", "_252036_", "_252037_", "_252038_", "_252039_", "_252040_",
  "_252041_", "_252042_", "_252043_", "_252044_", "_252045_", "_252073_", "_252074_", "_252076_",
  "_252077_", "_252105_", "_252106_", "_252107_", "_252108_", "_252129_", "_252130_", "_252131_",
  "_252132_", "_252133_", "_252134_", "_252135_", "_252136_", "_252137_", "_252138_", "_252139_",
  "_252141_", "_252142_", "_252143_", "_252144_", "_252145_", "_252146_", "_252147_", "_252148_",
  "_252150_", "_252151_", "_252152_", "_252153_", "_252154_", "_252155_", "_252156_", "_252157_",
  "_252158_", "_252159_", "_252174_", "_252175_", "_252176_", "_252177_", "_252178_", "_252189_",
  "_252190_", "_252191_", "_252192_", "_252193_", "_252194_", "_252195_", "_252196_", "_252197_",
  "_252198_", "_252199_", "_252200_", "_252201_", "_252202_", "_252203_", "_252204_", "_252205_",
  "_252206_", "_252207_", "_252208_", "_252209_", "_252210_", "_252211_", "_252212_", "_252213_",
  "_252214_", "_252216_", "_252217_", "_252218_", "_252219_", "_252220_", "_252221_", "_252223_",
  "_252224_", "_252225_", "_252226_", "_252227_", "_252228_", "_252229_", "_252230_", "_252232_",
  "_252233_", "_252234_", "_252235_", "_252236_", "_252237_", "_252238_", "_252239_", "_252240_",
  "_252241_", "_252242_", "_252243_", "_252244_", "_252251_", "_252261_", "_252262_", "_252263_",
  "_252264_", "_252265_", "_252312_", "_252316_", "_252317_", "_252318_", "_252319_", "_252346_",
  "_252772_", "_252773_", "_252774_", "_252775_", "_252776_", "_252777_", "_252778_", "_252780_",
  "_252781_", "_252782_", "_252783_", "_252784_", "_252785_", "_252786_", "_252787_", "_252788_",
  "_252799_", "_252800_", "_252801_", "_252802_", "_252803_", "_252804_", "_252805_", "_252806_",
  "_252807_", "_252808_", "_252809_", "_252810_", "_252811_", "_252812_", "_252813_", "_252814_",
  "_252815_", "_252816_", "_252817_", "_252818_", "_252819_", "_252820_", "_252821_", "_252822_",
  "_252823_", "_252824_", "_252826_", "_252827_", "_252828_", "_252829_", "_252830_", "_252831_",
  "_252832_", "_252833_", "_252834_", "_252835_", "_252836_", "_252837_", "_252838_", "_252906_",
  "_252907_", "_252908_", "_252909_", "_252910_", "_252911_", "_252912_", "_252913_", "_252914_",
  "_252923_", "_252924_", "_252925_", "_252926_", "_252927_", "_252928_", "_252929_", "_252930_",
  "_252931_", "_252932_", "_252933_", "_252934_", "_252935_", "_252936_", "_252940_", "_252941_",
  "_252942_", "_252943_", "_252945_", "_252946_", "_252952_", "_252953_", "_252954_", "_252955_",
  "_252956_", "_252957_", "_252966_", "_252969_", "_252970_", "_252971_", "_252972_", "_252973_",
  "_252974_", "_252975_", "_252976_", "_252980_", "_252981_", "_252982_", "_252983_", "_252984_",
  "_252985_", "_252986_", "_252987_", "_252988_", "_252989_", "_252990_", "_252991_", "_252992_",
  "_252993_", "_252994_", "_252995_", "_252996_", "_252997_", "_252998_", "_252999_", "_253000_",
  "_253001_", "_253002_", "_253003_", "_253004_", "_253005_", "_253006_", "_253007_", "_253008_",
  "_253009_", "_253010_", "_253011_", "_253012_", "_253013_", "_253014_", "_253015_", "_253016_",
  "_253017_", "_253018_", "_253019_", "_253020_", "_253021_", "_253022_", "_253023_", "_253024_",
  "_253025_", "_253026_", "_253027_", "_253028_", "_253030_", "_253032_", "_253034_", "_253035_",
  "_253036_", "_253037_", "_253038_", "_253039_", "_253040_", "_253041_", "_253042_", "_253043_",
  "_253044_", "_253045_", "_253046_", "_253047_", "_253048_", "_253049_", "_253050_", "_253051_",
  "_253052_", "_253053_", "_253054_", "_253055_", "_253056_", "_253057_", "_253058_", "_253059_",
  "_253060_", "_253061_", "_253062_", "_253063_", "_253064_", "_253065_", "_253066_", "_253067_",
  "_253068_", "_253069_", "_253070_", "_253072_", "_253074_", "_253076_", "_253078_", "_253085_",
  "_253086_", "_253087_", "_253088_", "_253089_", "_253090_", "_253091_", "_253092_", "_253093_",
  "_253094_", "_253095_", "_253096_", "_253097_", "_253098_", "_253099_", "_253100_", "_253101_",
  "_253102_", "_253103_", "_253104_", "_253105_", "_253106_", "_253107_", "_253108_", "_253109_",
  "_253110_", "_253111_", "_253112_", "_253113_", "_253114_", "_253115_", "_253116_", "_253117_",
  "_253118_", "_253119_", "_253120_", "_253121_", "_253122_", "_253123_", "_253124_", "_253125_",
  "_253126_", "_253127_", "_253128_", "_253129_", "_253130_", "_253131_", "_253132_", "_253133_",
  "_253134_", "_253135_", "_253136_", "_253137_", "_253138_", "_253139_", "_253140_", "_253141_",
  "_253142_", "_253143_", "_253144_", "_253145_", "_253146_", "_253147_", "_253148_", "_253149_",
  "_253150_", "_253151_", "_253152_", "_253153_", "_253154_", "_253155_", "_253159_", "_253160_",
  "_253161_", "_253162_", "_253163_", "_253164_", "_253165_", "_253166_", "_253167_", "_253168_",
  "_253169_", "_253170_", "_253171_", "_253172_", "_253173_", "_253174_", "_253175_", "_253176_",
  "_253177_", "_254767_", "_254768_", "_254769_", "_254770_", "_254771_", "_254772_", "_254773_",
  "_255124_", "_255754_", "_255755_", "_255756_", "_255757_", "_255758_", "_255894_", "_255895_",
  "_255896_", "_255897_", "_255898_", "_255899_", "_255900_", "_255901_", "_255902_", "_255903_",
  "_255904_", "_255905_", "_255906_", "_255908_", "_255909_", "_255910_", "_255911_", "_255961_",
  "_255962_", "_255969_", "_255970_", "_255971_", "_255976_", "_255978_", "_255979_", "_256002_",
  "_257167_", "_259873_", "_259880_", "_259881_", "_259882_", "_259883_", "_259884_", "_259885_",
  "_259886_", "_259887_", "_259888_", "_259889_", "_259890_", "_259891_", "_259892_", "_259893_",
  "_259894_", "_259895_", "_259896_", "_259897_", "_259898_", "_259899_", "_259900_", "_259901_",
  "_259902_", "_259903_", "_259904_", "_259905_", "_259906_", "_259907_", "_259908_", "_259909_",
  "_259910_", "_259917_", "_259918_", "_259919_", "_259920_", "_259921_", "_259922_", "_259923_",
  "_259924_", "_259925_", "_259935_", "_259936_", "_259937_", "_259938_", "_259939_", "_259940_",
  "_259941_", "_259943_", "_259944_", "_259945_", "_259946_", "_259947_", "_259948_", "_259949_",
  "_259952_", "_259954_", "_259956_", "_259957_", "_259958_", "_259959_", "_259960_", "_259961_",
  "_259980_", "_259981_", "_259982_", "_259983_", "_259984_", "_259985_", "_259986_", "_259987_",
  "_259988_", "_259989_", "_259990_", "_259991_", "_259992_", "_259993_", "_259994_", "_259995_",
  "_259996_", "_259997_", "_259998_", "_259999_", "_260000_", "_260001_", "_260003_", "_260004_",
  "_260005_", "_260006_", "_260007_", "_260008_", "_260009_", "_260010_", "_260011_", "_260012_",
  "_260013_", "_260014_", "_260015_", "_260016_", "_260017_", "_260018_", "_260019_", "_260020_",
  "_260022_", "_260023_", "_260024_", "_260025_", "_260026_", "_260027_", "_260028_", "_260029_",
  "_260030_", "_260031_", "_260032_", "_260033_", "_260034_", "_260035_", "_260036_", "_260037_",
  "_260038_", "_260039_", "_260040_", "_260041_", "_260042_", "_260043_", "_260044_", "_260045_",
  "_260046_", "_260047_", "_260048_", "_260049_", "_260050_", "_260051_", "_260052_", "_260053_",
  "_260054_", "_260055_", "_260056_", "_260057_", "_260059_", "_260060_", "_260061_", "_260062_",
  "_260063_", "_260064_", "_260065_", "_260066_", "_260108_", "_260110_", "_260111_", "_260112_",
  "_260113_", "_260114_", "_261021_", "_261022_", "_261114_", "_261115_", "_261116_", "_261117_",
  "_261118_", "_261119_", "_261120_", "_261121_", "_261122_", "_261126_", "_261128_", "_261129_",
  "_261217_", "_261218_", "_261219_", "_261220_", "_261258_", "_261260_", "_261295_", "_261296_",
  "_261297_", "_261298_", "_261299_", "_261300_", "_261301_", "_261302_", "_261303_", "_261304_",
  "_261305_", "_261306_", "_261307_", "_261310_", "_261311_", "_261312_", "_261368_", "_261369_",
  "_261370_", "_261371_", "_261372_", "_261373_", "_261441_", "_261442_", "_261443_", "_261444_",
  "_261445_", "_261446_", "_261447_", "_261448_", "_261449_", "_261450_", "_261451_", "_261452_",
  "_261453_", "_261454_", "_261455_", "_261456_", "_261459_", "_261485_", "_261486_", "_261487_",
  "_261488_", "_261489_", "_261490_", "_261491_", "_261492_", "_261493_", "_261494_", "_261495_",
  "_261496_", "_261497_", "_261498_", "_261499_", "_261500_", "_261501_", "_261502_", "_261503_",
  "_261504_", "_261505_", "_261506_", "_261507_", "_261508_", "_261509_", "_261510_", "_261511_",
  "_261512_", "_261513_", "_261514_", "_261515_", "_261516_", "_261517_", "_261518_", "_261519_",
  "_261520_", "_261529_", "_261530_", "_261531_", "_261532_", "_261533_", "_261534_", "_261535_",
  "_261536_", "_261537_", "_261538_", "_261539_", "_261541_", "_261543_", "_261544_", "_261546_",
  "_261547_", "_261548_", "_261553_", "_261554_", "_261555_", "_261557_", "_261558_", "_261559_",
  "_261560_", "_261561_", "_261562_", "_261563_", "_261564_", "_261565_", "_261566_", "_261567_",
  "_261568_", "_261569_", "_261570_", "_261571_", "_261587_", "_261593_", "_261595_", "_261596_",
  "_261598_", "_261698_", "_261699_", "_261700_", "_261701_", "_261702_", "_261703_", "_261704_",
  "_261705_", "_261706_", "_261707_", "_261708_", "_261709_", "_261710_", "_261711_", "_261712_",
  "_261713_", "_261714_", "_261715_", "_261716_", "_261717_", "_261718_", "_261719_", "_261720_",
  "_261721_", "_261722_", "_261855_", "_261856_", "_261857_", "_261858_", "_261859_", "_261860_",
  "_261861_", "_261862_", "_261863_", "_261864_", "_261865_", "_261866_", "_261867_", "_261868_",
  "_261869_", "_261870_", "_261871_", "_261872_", "_261873_", "_261874_", "_261875_", "_261876_",
  "_261877_", "_261879_", "_261880_", "_261881_", "_261882_", "_261883_", "_261884_", "_261885_",
  "_261910_", "_261913_", "_261914_", "_261915_", "_261916_", "_261917_", "_261918_", "_261919_",
  "_261920_", "_261921_", "_261922_", "_261923_", "_261924_", "_261925_", "_261926_", "_261927_",
  "_261928_", "_261929_", "_261930_", "_261931_", "_261932_", "_261933_", "_261934_", "_261935_",
  "_261936_", "_261937_", "_261938_", "_261939_", "_261940_", "_261941_", "_261942_", "_261943_",
  "_261944_", "_261945_", "_261946_", "_261947_", "_261948_", "_261949_", "_261950_", "_261951_",
  "_261952_", "_261953_", "_261954_", "_261955_", "_261956_", "_261957_", "_261958_", "_261959_",
  "_261960_", "_261961_", "_261962_", "_261963_", "_261964_", "_261965_", "_261966_", "_261967_",
  "_261968_", "_261969_", "_261970_", "_261971_", "_261983_", "_261984_", "_261985_", "_261986_",
  "_261987_", "_261988_", "_261989_", "_261990_", "_261991_", "_261992_", "_261993_", "_262008_",
  "_262009_", "_262022_", "_262023_", "_262099_", "_262100_", "_262101_", "_262102_", "_262103_",
  "_262104_", "_262105_", "_262106_", "_262107_", "_262108_", "_262109_", "_262110_", "_262111_",
  "_262112_", "_262113_", "_262114_", "_262115_", "_262116_", "_262117_", "_262118_", "_262119_",
  "_262120_", "_262121_", "_262122_", "_262123_", "_262124_", "_262125_", "_262126_", "_262127_",
  "_262128_", "_262129_", "_262130_", "_262131_", "_262132_", "_262133_", "_262134_", "_262135_",
  "_262136_", "_262137_", "_262138_", "_262139_", "_262140_", "_262141_", "_262142_", "_262143_",
  "_262144_", "_262145_", "_262146_", "_262147_", "_262148_", "_262149_", "_262150_", "_262151_",
  "_262152_", "_262153_", "_262154_", "_262155_", "_262156_", "_262157_", "_262158_", "_262159_",
  "_262160_", "_262161_", "_262162_", "_262163_", "_262164_", "_262165_", "_262166_", "_262167_",
  "_262168_", "_262169_", "_262170_", "_262171_", "_262172_", "_262173_", "_262174_", "_262175_",
  "_262176_", "_262177_", "_262178_", "_262179_", "_262180_", "_262181_", "_262182_", "_262183_",
  "_262184_", "_262185_", "_262186_", "_262187_", "_262188_", "_262189_", "_262190_", "_262191_",
  "_262192_", "_262193_", "_262194_", "_262195_", "_262196_", "_262197_", "_262198_", "_262199_",
  "_262200_", "_262201_", "_262202_", "_262203_", "_262204_", "_262205_", "_262206_", "_262207_",
  "_262208_", "_262209_", "_262210_", "_262211_", "_262212_", "_262213_", "_262214_", "_262215_",
  "_262216_", "_262217_", "_262218_", "_262219_", "_262220_", "_262221_", "_262222_", "_262223_",
  "_262224_", "_262225_", "_262226_", "_262241_", "_262242_", "_262243_", "_262244_", "_262245_",
  "_262246_", "_262247_", "_262248_", "_262249_", "_262250_", "_262251_", "_262252_", "_262253_",
  "_262254_", "_262255_", "_262256_", "_262257_", "_262258_", "_262259_", "_262260_", "_262261_",
  "_262262_", "_262263_", "_262264_", "_262265_", "_262266_", "_262267_", "_262268_", "_262269_",
  "_262270_", "_262271_", "_262272_", "_262273_", "_262274_", "_262275_", "_262276_", "_262277_",
  "_262278_", "_262279_", "_262280_", "_262281_", "_262282_", "_262283_", "_262284_", "_262285_",
  "_262286_", "_262287_", "_262288_", "_262289_", "_262290_", "_262291_", "_262292_", "_262293_",
  "_262294_", "_262295_", "_262296_", "_262297_", "_262298_", "_262299_", "_262300_", "_262301_",
  "_262302_", "_262303_", "_262304_", "_262305_", "_262306_", "_262307_", "_262308_", "_262309_",
  "_262311_", "_262312_", "_262313_", "_262314_", "_262315_", "_262316_", "_262317_", "_262318_",
  "_262319_", "_262321_", "_262322_", "_262325_", "_262326_", "_262328_", "_262329_", "_262330_",
  "_262331_", "_262332_", "_262333_", "_262334_", "_262335_", "_262336_", "_262337_", "_262338_",
  "_262339_", "_262340_", "_262341_", "_262342_", "_262343_", "_262344_", "_262345_", "_262346_",
  "_262347_", "_262348_", "_262349_", "_262350_", "_262394_", "_262396_", "_262397_", "_262400_",
  "_262401_", "_262402_", "_262420_", "_262421_", "_262422_", "_262423_", "_262424_", "_262425_",
  "_262426_", "_262427_", "_262428_", "_262429_", "_262430_", "_262431_", "_262451_", "_262452_",
  "_262453_", "_262454_", "_262455_", "_262456_", "_262457_", "_262458_", "_262459_", "_262460_",
  "_262461_", "_262462_", "_262463_", "_262464_", "_262465_", "_262466_", "_262467_", "_262468_",
  "_262469_", "_262470_", "_262471_", "_262472_", "_262473_", "_262474_", "_262475_", "_262476_",
  "_262477_", "_262478_", "_262479_", "_262480_", "_262481_", "_262482_", "_262483_", "_262484_",
  "_262485_", "_262486_", "_262487_", "_262488_", "_262489_", "_262490_", "_262491_", "_262492_",
  "_262493_", "_262494_", "_262495_", "_262496_", "_262497_", "_262498_", "_262499_", "_262500_",
  "_262501_", "_262502_", "_262503_", "_262504_", "_262506_", "_262508_", "_262511_", "_262513_",
  "_262595_", "_262601_", "_262602_", "_262603_", "_262604_", "_262606_", "_262616_", "_262617_",
  "_262618_", "_262619_", "_262620_", "_262632_", "_262633_", "_262643_", "_262644_", "_262645_",
  "_262646_", "_262647_", "_262648_", "_262649_", "_262650_", "_262651_", "_262652_", "_262653_",
  "_262654_", "_262655_", "_262656_", "_262657_", "_262658_", "_262659_", "_262660_", "_262661_",
  "_262662_", "_262663_", "_262664_", "_262665_", "_262666_", "_262667_", "_262668_", "_262669_",
  "_262670_", "_262680_", "_262681_", "_262682_", "_262686_", "_263485_", "_263487_", "_263488_",
  "_263489_", "_263490_", "_263491_", "_263492_", "_263493_", "_263494_", "_263495_", "_263496_",
  "_263497_", "_267095_", "_267096_", "_267098_", "_267099_", "_267100_", "_267102_", "_267104_",
  "_267105_", "_267106_", "_267107_", "_267108_", "_267109_", "_267110_", "_267111_", "_267112_",
  "_267113_", "_267114_", "_267115_", "_267116_", "_267117_", "_267118_", "_267119_", "_267120_",
  "_267121_", "_267122_", "_267123_", "_267124_", "_267125_", "_267126_", "_267134_", "_267135_",
  "_267136_", "_267137_", "_267138_", "_267139_", "_267140_", "_267141_", "_267142_", "_267147_",
  "_267148_", "_267149_", "_267150_", "_267151_", "_267152_", "_267153_", "_267154_", "_267155_",
  "_267156_", "_267157_", "_267158_", "_267159_", "_267160_", "_267161_", "_267162_", "_267163_",
  "_267164_", "_267181_", "_267182_", "_267183_", "_267508_", "_267524_", "_267525_", "_267526_",
  "_267527_", "_267528_", "_267537_", "_267538_", "_267539_", "_267540_", "_267542_", "_267543_",
  "_267544_", "_267545_", "_267547_", "_267548_", "_267549_", "_267550_", "_267551_", "_267552_",
  "_267574_", "_267592_", "_267593_", "_267600_", "_267605_", "_267606_", "_267607_", "_267608_",
  "_267613_", "_267614_", "_267615_", "_267616_", "_267617_", "_267618_", "_267619_", "_267620_",
  "_267623_", "_267624_", "_267627_", "_267632_", "_267634_", "_267635_", "_267636_", "_267637_",
  "_267638_", "_267639_", "_267640_", "_267641_", "_267642_", "_267643_", "_267644_", "_267645_",
  "_267646_", "_267647_", "_267648_", "_267649_", "_267650_", "_267651_", "_267652_", "_267653_",
  "_267654_", "_267655_", "_267656_", "_267657_", "_267658_", "_267659_", "_267660_", "_267661_",
  "_267662_", "_267663_", "_267664_", "_267665_", "_267666_", "_267667_", "_267668_", "_267669_",
  "_267670_", "_267671_", "_267672_", "_267673_", "_267674_", "_267675_", "_267676_", "_267677_",
  "_267678_", "_267679_", "_267680_", "_267681_", "_267682_", "_267683_", "_267684_", "_267685_",
  "_267686_", "_267687_", "_267688_", "_267689_", "_267690_", "_267691_", "_267692_", "_267694_",
  "_267695_", "_267696_", "_267697_", "_267698_", "_267699_", "_267700_", "_267753_", "_267800_",
  "_267801_", "_267802_", "_267803_", "_267804_", "_267805_", "_267806_", "_267807_", "_267808_",
  "_267809_", "_267810_", "_267811_", "_267812_", "_267813_", "_267814_", "_267815_", "_267816_",
  "_267817_", "_267818_", "_267819_", "_267820_", "_267821_", "_267822_", "_267823_", "_267824_",
  "_267825_", "_267826_", "_267827_", "_267828_", "_267829_", "_267830_", "_267926_", "_267931_",
  "_267932_", "_267934_", "_267935_", "_267936_", "_267938_", "_267939_", "_267941_", "_267943_",
  "_267944_", "_268010_", "_268011_", "_268048_", "_268053_", "_268064_", "_268359_", "_268363_",
  "_268382_", "_268383_", "_268384_", "_268385_", "_268386_", "_268387_", "_268388_", "_268389_",
  "_268390_", "_268391_", "_268420_", "_268421_", "_268422_", "_268423_", "_268424_", "_268425_",
  "_268426_", "_268427_", "_268428_", "_268429_", "_268430_", "_268431_", "_268432_", "_268453_",
  "_268454_", "_268455_", "_268456_", "_268457_", "_268458_", "_268554_", "_268555_", "_268556_",
  "_268557_", "_268558_", "_268559_", "_268560_", "_268561_", "_268562_", "_268563_", "_268564_",
  "_268566_", "_268567_", "_268569_", "_268570_", "_268571_", "_268572_", "_268573_", "_268574_",
  "_268577_", "_268579_", "_268582_", "_268583_", "_268584_", "_268585_", "_269044_", "_269047_",
  "_271768_", "_271769_", "_271771_", "_272055_", "_272180_", "_272181_", "_272182_", "_272183_",
  "_272184_", "_272185_", "_272186_", "_272220_", "_272222_", "_272223_", "_272224_", "_272226_",
  "_272227_", "_272228_", "_272239_", "_272242_", "_272314_", "_272315_", "_272316_", "_272317_",
  "_272336_", "_272337_", "_272338_", "_272341_", "_272342_", "_272343_", "_272344_", "_272345_",
  "_272362_", "_272363_", "_272366_", "_273699_", "_273705_", "_273706_", "_273707_", "_273719_",
  "_273720_", "_273721_", "_273722_", "_273723_", "_273724_", "_273725_", "_273726_", "_273727_",
  "_273728_", "_273729_", "_273730_", "_273732_", "hold27140", "hold27164", "hold27173",
  "hold27684", "hold27687", "hold27890", "hold27983", "hold29191", "hold29234", "hold29260",
  "hold29279", "hold29331", "load_slew16956", "rebuffer10483", "rebuffer10486", "rebuffer10490",
  "rebuffer10491", "rebuffer10492", "rebuffer10493", "rebuffer10494", "rebuffer10523",
  "rebuffer10557", "rebuffer10560", "rebuffer10570", "rebuffer10571", "rebuffer10810",
  "rebuffer10811", "rebuffer10814", "rebuffer10816", "rebuffer10817", "rebuffer10821",
  "rebuffer10822", "rebuffer10823", "rebuffer10824", "rebuffer10826", "rebuffer10827",
  "rebuffer10828", "rebuffer10829", "rebuffer10830", "rebuffer10832", "rebuffer10833",
  "rebuffer10834", "rebuffer10836", "rebuffer10839", "rebuffer10942", "rebuffer10943",
  "rebuffer10944", "rebuffer10945", "rebuffer10949", "rebuffer10950", "rebuffer10952",
  "rebuffer10953", "rebuffer10955", "rebuffer10957", "rebuffer10958", "rebuffer10959",
  "rebuffer10963", "rebuffer10967", "rebuffer10968", "rebuffer10970", "rebuffer10971",
  "rebuffer10972", "rebuffer10976", "rebuffer10977", "rebuffer10978", "rebuffer10979",
  "rebuffer10980", "rebuffer10982", "rebuffer10983", "rebuffer10985", "rebuffer10986",
  "rebuffer10987", "rebuffer10988", "rebuffer10990", "rebuffer11005", "rebuffer11006",
  "rebuffer11007", "rebuffer11008", "rebuffer11009", "rebuffer11014", "rebuffer11015",
  "rebuffer11016", "rebuffer11017", "rebuffer11018", "rebuffer11020", "rebuffer11021",
  "rebuffer11038", "rebuffer11039", "rebuffer11041", "rebuffer11047", "rebuffer11049",
  "rebuffer11050", "rebuffer11051", "rebuffer11053", "rebuffer11054", "rebuffer11059",
  "rebuffer11065", "rebuffer11067", "rebuffer11068", "rebuffer11069", "rebuffer11087",
  "rebuffer13283", "rebuffer13293", "rebuffer13299", "rebuffer13306", "rebuffer13310",
  "rebuffer13311", "rebuffer13737", "rebuffer13771", "rebuffer13777", "rebuffer13791",
  "rebuffer14158", "rebuffer14904", "rebuffer14923", "rebuffer14935", "rebuffer14938",
  "rebuffer15797", "rebuffer15803", "rebuffer15864", "rebuffer15944", "rebuffer15954",
  "rebuffer15955", "rebuffer15956", "rebuffer15969", "rebuffer15970", "rebuffer15976",
  "rebuffer15977", "rebuffer17717", "rebuffer17726", "rebuffer17739", "rebuffer17740",
  "rebuffer17742", "rebuffer17750", "rebuffer18107", "rebuffer18120", "rebuffer18125",
  "rebuffer18141", "rebuffer18142", "rebuffer18143", "rebuffer18160", "rebuffer18169",
  "rebuffer19354", "rebuffer19384", "rebuffer19407", "rebuffer19423", "rebuffer19424",
  "rebuffer19439", "rebuffer19457", "rebuffer19472", "rebuffer20197", "rebuffer20210",
  "rebuffer4529", "rebuffer4530", "rebuffer5049", "rebuffer5459", "rebuffer5460", "rebuffer5471",
  "rebuffer5472", "rebuffer6832", "rebuffer6835", "rebuffer6837", "rebuffer6866", "rebuffer6870",
  "rebuffer7359", "rebuffer7366", "rebuffer7395", "rebuffer7416", "rebuffer7426", "rebuffer7445",
  "rebuffer7448", "rebuffer7451", "rebuffer7469", "rebuffer7500", "rebuffer7518", "rebuffer7532",
  "rebuffer7545", "rebuffer7554", "rebuffer7566", "rebuffer7567", "rebuffer7570", "rebuffer8563",
  "remap18371", "remap18372", "remap18391", "remap18392", "remap18396", "remap18428", "remap18429",
  "remap18430", "remap18431", "remap18432", "remap18433", "remap18434", "remap18435", "remap18436",
  "remap18437", "remap18438", "remap18446", "remap18449", "remap18450", "remap18454", "remap18455",
  "remap18456", "remap18457", "remap18468", "remap18469", "remap19736", "remap19737", "remap19738",
  "remap19739", "remap19797", "remap19804", "remap19818", "remap19855", "remap19856", "remap19857",
  "remap19862", "remap19863", "remap19870", "remap19871", "remap19872", "remap19873", "remap19874",
  "remap19875", "remap19880", "remap19881", "remap19883", "remap19884", "remap19885", "remap19888",
  "remap19889", "remap19890", "remap19891", "remap19895", "remap19899", "remap19900", "remap19901",
  "remap19902", "remap19905", "remap19917", "remap19918", "remap20359", "remap20360", "remap20361",
  "remap20374", "remap20383", "remap20384", "remap20385", "remap20386", "remap20391", "remap20627",
  "remap20628", "remap20637", "remap20638", "remap20639", "remap20642", "remap20643", "remap20653",
  "remap20654", "remap20665", "remap20666", "remap20773", "remap20774", "remap20776",
  "core_reset.sync_n$_DFF_P_", "hold30059", "hold30161",
  "lanes[3].writer.written_index[120]$_DFFE_PP_", "reader.read_command[51]$_DFFE_PP_",
  "lanes*.buffer.read_request*", "lanes*.buffer.write_request*", "lanes*.buffer.read_ack_held*",
  "lanes*.buffer.write_ack_held*", "lanes*.buffer.read_state_to_write.*[2]*",
  "lanes*.buffer.write_state_to_read.*[3]*", "spare_*", "lanes*.buffer.write_ack$*",
]
reason = """cells of the old logic that the patch replaces (the numbered names, listed by the ECO in
eco_removed.txt); the cells that the ECO's timing repair widened, which the legalizer placed again
(13, the core reset synchronizer's output flop among them, for the indices' reset load); the flops
that join existing clock leaves, the patch's new registers and the spare scan flops; and write_ack,
which stays in place under the new synthesis' name (its cell tag changed from $_DFF_P_ to
$_DFFE_PP_, and the equivalence check pairs registers by name). flow/frozen_except.py writes the
named cells from the ECO's lists and the two layouts"""

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# the kit's regfile models have other ports than their LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["lanes*.buffer.write_gray", "lanes*.buffer.read_gray"]
reason = "Gray-coded pointers of the elastic buffers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["lanes*.buffer.write_flush", "lanes*.buffer.write_request", "lanes*.buffer.write_ack", "lanes*.buffer.slip_toggle",
        "lanes*.buffer.read_flush", "lanes*.buffer.read_request", "lanes*.buffer.read_ack"]
reason = "flush handshake between the two sides of each buffer, and the slip toggle"

[[crossing]]
scheme = "qualified"
from = ["lanes*.buffer.store"]
gated_by = ["lanes*.buffer.write_pointer_sync"]
reason = "buffer words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["registers.lane_enable"]
reason = "lane enable into each lane's receive clock"

[[crossing]]
scheme = "qualified"
from = ["registers.axc_start"]
gated_by = ["lanes*.enable_sync"]
reason = "container start changes only while the lane is disabled and is taken under the synchronized enable"

[[crossing]]
scheme = "synchroniser"
from = ["lanes*.receiver.locked"]
reason = "lane lock status into the core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset inputs reach only the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset input straight through and the tester holds it"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every access completes with OKAY, unlisted addresses included, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits at word addresses, so the byte address bits are not decoded"

# second bench of the same top, for cases the main bench reaches only in passing
[[extra_bench]]
top = "iwf_extra_tb"
files = ["tb/iwf_extra_tb.sv"]
plusargs = ["+test=lane_header", "+test=axi_stall", "+test=lag_rejoin", "+test=lag_limit_rejoin",
            "+test=lane_core_reset", "+test=lane_reset_alone", "+test=lane_reset_issued",
            "+test=offset_back_issued", "+test=relock_back_issued"]

# Release 1.1: standard-cell power at TT on the bench workload, the SRAMs' share aside (release 1.0:
# 107.8 mW). The specification's Clocking section, Register clock gating, derives it.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 90
