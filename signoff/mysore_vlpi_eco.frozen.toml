# Written by scripts/eco_frozen.py from the cells that the ECO stage removed (make eco-frozen).
[frozen]
reason = "The ECO removes the old input logic of the rewired registers (the register file's read data and error, and the ring registers behind the readable-address compare), which nothing reads any more, and hangs the new flops of the BIST failure record on leaves of the clk tree as new sinks."
except = [
  "u_mbist.record_*",
  "_060432_",
  "_060433_",
  "_061316_",
  "_061317_",
  "_061318_",
  "_061331_",
  "_061332_",
  "_061333_",
  "_061339_",
  "_061340_",
  "_061343_",
  "_061344_",
  "_061345_",
  "_061346_",
  "_061347_",
  "_061348_",
  "_061349_",
  "_061350_",
  "_061351_",
  "_061352_",
  "_061353_",
  "_061354_",
  "_061355_",
  "_061356_",
  "_061357_",
  "_061358_",
  "_061364_",
  "_061366_",
  "_061368_",
  "_061371_",
  "_061372_",
  "_061382_",
  "_061384_",
  "_061385_",
  "_061386_",
  "_061387_",
  "_061388_",
  "_061389_",
  "_061393_",
  "_061394_",
  "_061395_",
  "_061396_",
  "_061397_",
  "_061398_",
  "_061399_",
  "_061400_",
  "_061401_",
  "_061402_",
  "_061403_",
  "_061404_",
  "_061405_",
  "_061406_",
  "_061407_",
  "_061408_",
  "_061409_",
  "_061410_",
  "_061411_",
  "_061412_",
  "_061413_",
  "_061414_",
  "_061415_",
  "_061416_",
  "_061417_",
  "_061418_",
  "_061419_",
  "_061420_",
  "_061421_",
  "_061422_",
  "_061423_",
  "_061424_",
  "_061425_",
  "_061426_",
  "_061427_",
  "_061428_",
  "_061429_",
  "_061430_",
  "_061431_",
  "_061432_",
  "_061433_",
  "_061434_",
  "_061435_",
  "_061436_",
  "_061437_",
  "_061601_",
  "_069788_",
  "_069789_",
  "_069791_",
  "_069792_",
  "_069793_",
  "_069794_",
  "_069795_",
  "_069796_",
  "_069797_",
  "_069798_",
  "_069799_",
  "_069800_",
  "_069801_",
  "_069802_",
  "_069803_",
  "_069804_",
  "_069805_",
  "_069806_",
  "_069807_",
  "_069808_",
  "_069809_",
  "_069810_",
  "_069811_",
  "_069812_",
  "_069813_",
  "_069814_",
  "_069816_",
  "_069817_",
  "_069818_",
  "_069819_",
  "_069820_",
  "_069821_",
  "_069822_",
  "_069823_",
  "_069824_",
  "_069825_",
  "_069826_",
  "_069827_",
  "_069828_",
  "_069829_",
  "_069830_",
  "_069831_",
  "_069832_",
  "_069833_",
  "_069834_",
  "_069835_",
  "_069836_",
  "_069837_",
  "_069838_",
  "_069839_",
  "_069840_",
  "_069841_",
  "_069842_",
  "_069843_",
  "_069844_",
  "_069845_",
  "_069846_",
  "_069847_",
  "_069848_",
  "_069849_",
  "_069850_",
  "_069851_",
  "_069852_",
  "_069853_",
  "_069854_",
  "_069855_",
  "_069856_",
  "_069857_",
  "_069858_",
  "_069859_",
  "_069860_",
  "_069861_",
  "_069862_",
  "_069863_",
  "_069864_",
  "_069865_",
  "_069866_",
  "_069867_",
  "_069868_",
  "_069869_",
  "_069870_",
  "_069871_",
  "_069872_",
  "_069873_",
  "_069874_",
  "_069875_",
  "_069876_",
  "_069877_",
  "_069878_",
  "_069879_",
  "_069880_",
  "_069881_",
  "_069882_",
  "_069883_",
  "_069884_",
  "_069885_",
  "_069886_",
  "_069887_",
  "_069888_",
  "_069889_",
  "_069890_",
  "_069891_",
  "_069892_",
  "_069893_",
  "_069894_",
  "_069895_",
  "_069896_",
  "_069897_",
  "_069898_",
  "_069899_",
  "_069900_",
  "_069901_",
  "_069902_",
  "_069903_",
  "_069904_",
  "_069905_",
  "_069906_",
  "_069907_",
  "_069908_",
  "_069909_",
  "_069910_",
  "_069911_",
  "_069912_",
  "_069913_",
  "_069914_",
  "_069915_",
  "_069916_",
  "_069917_",
  "_069918_",
  "_069919_",
  "_069920_",
  "_069921_",
  "_069922_",
  "_069923_",
  "_069924_",
  "_069925_",
  "_069926_",
  "_069927_",
  "_069928_",
  "_069929_",
  "_069930_",
  "_069931_",
  "_069932_",
  "_069933_",
  "_069934_",
  "_069935_",
  "_069936_",
  "_069937_",
  "_069938_",
  "_069939_",
  "_069940_",
  "_069941_",
  "_069942_",
  "_069943_",
  "_069944_",
  "_069945_",
  "_069946_",
  "_069947_",
  "_069948_",
  "_069949_",
  "_069950_",
  "_069951_",
  "_069952_",
  "_069953_",
  "_069954_",
  "_069955_",
  "_069956_",
  "_069957_",
  "_069958_",
  "_069959_",
  "_070158_",
  "_070159_",
  "_070160_",
  "_070161_",
  "_070162_",
  "_070163_",
  "_070164_",
  "_070165_",
  "_070166_",
  "_070167_",
  "_070168_",
  "_070169_",
  "_070170_",
  "_070220_",
  "_070221_",
  "_070222_",
  "_070223_",
  "_070429_",
  "_070430_",
  "_070431_",
  "_070432_",
  "_070433_",
  "_070434_",
  "_070435_",
  "_070436_",
  "_070437_",
  "_070438_",
  "_070439_",
  "_070440_",
  "_070441_",
  "_070442_",
  "_070443_",
  "_075679_",
  "_075693_",
  "_075694_",
  "_075695_",
  "_075696_",
  "_075697_",
  "_075698_",
  "_075699_",
  "_075702_",
  "_075703_",
  "_075704_",
  "_075705_",
  "_075706_",
  "_075707_",
  "_075708_",
  "_075740_",
  "_075920_",
  "_075921_",
  "_075922_",
  "_075923_",
  "_075977_",
  "_076003_",
  "_076016_",
  "_076017_",
  "_076018_",
  "_076041_",
  "_076240_",
  "_077880_",
  "_077881_",
  "_081619_",
  "_081620_",
  "_081621_",
  "_081622_",
  "_081623_",
  "_081624_",
  "_087900_",
  "_087901_",
  "_089423_",
  "_089424_",
  "_095426_",
  "hold8848",
  "rebuffer2950",
  "rebuffer3859",
  "rebuffer3860",
  "rebuffer3861",
  "rebuffer3862",
  "rebuffer3863",
  "rebuffer3864",
  "remap5981",
  "remap6089",
]
