# generated-by: flow/eco/common.tcl, start cells that the ECO removed or moved
[frozen]
except = [
  '_18282_',
  '_18337_',
  '_18341_',
  '_18345_',
  '_18346_',
  '_18347_',
  '_18348_',
  '_18349_',
  '_18350_',
  '_18372_',
  '_18373_',
  '_18374_',
  '_18375_',
  '_18376_',
  '_18377_',
  '_18378_',
  '_18379_',
  '_18380_',
  '_18381_',
  '_18382_',
  '_18597_',
  '_19061_',
  '_19320_',
  '_19324_',
  '_19332_',
  '_19333_',
  '_19334_',
  '_19335_',
  '_19336_',
  '_19337_',
  '_19338_',
  '_19339_',
  '_19340_',
  '_19342_',
  '_19344_',
  '_19345_',
  '_19346_',
  '_19347_',
  '_19348_',
  '_19349_',
  '_19350_',
  '_19351_',
  '_19352_',
  '_19353_',
  '_19354_',
  '_19355_',
  '_19356_',
  '_19357_',
  '_19358_',
  '_19359_',
  '_19360_',
  '_19361_',
  '_19362_',
  '_19363_',
  '_19364_',
  '_19365_',
  '_19366_',
  '_19367_',
  '_19368_',
  '_19369_',
  '_19370_',
  '_19371_',
  '_19372_',
  '_19373_',
  '_19374_',
  '_19375_',
  '_19376_',
  '_19377_',
  '_19378_',
  '_19379_',
  '_19380_',
  '_19381_',
  '_19382_',
  '_19383_',
  '_19384_',
  '_19385_',
  '_19386_',
  '_19387_',
  '_19388_',
  '_19389_',
  '_19390_',
  '_19391_',
  '_19394_',
  '_19395_',
  '_19396_',
  '_19397_',
  '_19398_',
  '_19399_',
  '_19405_',
  '_19406_',
  '_19407_',
  '_19408_',
  '_19409_',
  '_19410_',
  '_19411_',
  '_19412_',
  '_19413_',
  '_19414_',
  '_19415_',
  '_19416_',
  '_19417_',
  '_19418_',
  '_19419_',
  '_19420_',
  '_19421_',
  '_19422_',
  '_19423_',
  '_19424_',
  '_19425_',
  '_19576_',
  '_19577_',
  '_19578_',
  '_19579_',
  '_19580_',
  '_19581_',
  '_19582_',
  '_19583_',
  '_19586_',
  '_19587_',
  '_19590_',
  '_19591_',
  '_19593_',
  '_19594_',
  '_19595_',
  '_19596_',
  '_19598_',
  '_19757_',
  '_19772_',
  '_19773_',
  '_19774_',
  '_19775_',
  '_19776_',
  '_19777_',
  '_19778_',
  '_19779_',
  '_19780_',
  '_19781_',
  '_19782_',
  '_19784_',
  '_19785_',
  '_19786_',
  '_19787_',
  '_19788_',
  '_19789_',
  '_19790_',
  '_19791_',
  '_19792_',
  '_19793_',
  '_19794_',
  '_19795_',
  '_19796_',
  '_19797_',
  '_19798_',
  '_19799_',
  '_19800_',
  '_19801_',
  '_19802_',
  '_19803_',
  '_19804_',
  '_19805_',
  '_19806_',
  '_19809_',
  '_19810_',
  '_19811_',
  '_19813_',
  '_19814_',
  '_19817_',
  '_19818_',
  '_19819_',
  '_19820_',
  '_19821_',
  '_19825_',
  '_19826_',
  '_19827_',
  '_19828_',
  '_19829_',
  '_19831_',
  '_19832_',
  '_19833_',
  '_19834_',
  '_19835_',
  '_19836_',
  '_19837_',
  '_19838_',
  '_19839_',
  '_19840_',
  '_19841_',
  '_19842_',
  '_19843_',
  '_19844_',
  '_19845_',
  '_19846_',
  '_19847_',
  '_19848_',
  '_19849_',
  '_19850_',
  '_19851_',
  '_19852_',
  '_19853_',
  '_19854_',
  '_19855_',
  '_19856_',
  '_19857_',
  '_19858_',
  '_19859_',
  '_19860_',
  '_19861_',
  '_19862_',
  '_19863_',
  '_19864_',
  '_19865_',
  '_19866_',
  '_19867_',
  '_19868_',
  '_19869_',
  '_19870_',
  '_19871_',
  '_19872_',
  '_19873_',
  '_19874_',
  '_19875_',
  '_19876_',
  '_19877_',
  '_19878_',
  '_19879_',
  '_19880_',
  '_19881_',
  '_19882_',
  '_19884_',
  '_19885_',
  '_19886_',
  '_19887_',
  '_19888_',
  '_19890_',
  '_19891_',
  '_19893_',
  '_19894_',
  '_19897_',
  '_19898_',
  '_19899_',
  '_19900_',
  '_19901_',
  '_19902_',
  '_19903_',
  '_19904_',
  '_19905_',
  '_19907_',
  '_19908_',
  '_19909_',
  '_19910_',
  '_19911_',
  '_19912_',
  '_19913_',
  '_19915_',
  '_19916_',
  '_19918_',
  '_19919_',
  '_19920_',
  '_19921_',
  '_19923_',
  '_19925_',
  '_19926_',
  '_19927_',
  '_19928_',
  '_19929_',
  '_19930_',
  '_19931_',
  '_19932_',
  '_19933_',
  '_19934_',
  '_19935_',
  '_19936_',
  '_19937_',
  '_19938_',
  '_19939_',
  '_19940_',
  '_19941_',
  '_19942_',
  '_19943_',
  '_19944_',
  '_19945_',
  '_19946_',
  '_19947_',
  '_19948_',
  '_19949_',
  '_19950_',
  '_19951_',
  '_19952_',
  '_19953_',
  '_19954_',
  '_19955_',
  '_19956_',
  '_19957_',
  '_19958_',
  '_19959_',
  '_19960_',
  '_19961_',
  '_19962_',
  '_19963_',
  '_19964_',
  '_19965_',
  '_19966_',
  '_19967_',
  '_19968_',
  '_19969_',
  '_19970_',
  '_19971_',
  '_19972_',
  '_19973_',
  '_19974_',
  '_19975_',
  '_19976_',
  '_19977_',
  '_19978_',
  '_19979_',
  '_19980_',
  '_19981_',
  '_19982_',
  '_19983_',
  '_19984_',
  '_19985_',
  '_19986_',
  '_19987_',
  '_19988_',
  '_19989_',
  '_19990_',
  '_19991_',
  '_19992_',
  '_19993_',
  '_19994_',
  '_19995_',
  '_19996_',
  '_19997_',
  '_19998_',
  '_19999_',
  '_20000_',
  '_20001_',
  '_20002_',
  '_20004_',
  '_20005_',
  '_20006_',
  '_20007_',
  '_20008_',
  '_20009_',
  '_20010_',
  '_20011_',
  '_20012_',
  '_20013_',
  '_20014_',
  '_20015_',
  '_20016_',
  '_20017_',
  '_20018_',
  '_20019_',
  '_20020_',
  '_20021_',
  '_20022_',
  '_20023_',
  '_20024_',
  '_20025_',
  '_20026_',
  '_20027_',
  '_20028_',
  '_20029_',
  '_20030_',
  '_20031_',
  '_20032_',
  '_20033_',
  '_20034_',
  '_20035_',
  '_20036_',
  '_20037_',
  '_20038_',
  '_20039_',
  '_20040_',
  '_20041_',
  '_20043_',
  '_20044_',
  '_20045_',
  '_20046_',
  '_20047_',
  '_20048_',
  '_20049_',
  '_20050_',
  '_20051_',
  '_20052_',
  '_20053_',
  '_20054_',
  '_20055_',
  '_20059_',
  '_20060_',
  '_20061_',
  '_20062_',
  '_20063_',
  '_20064_',
  '_20065_',
  '_20066_',
  '_20067_',
  '_20068_',
  '_20069_',
  '_20070_',
  '_20071_',
  '_20072_',
  '_20073_',
  '_20074_',
  '_20075_',
  '_20076_',
  '_20077_',
  '_20078_',
  '_20079_',
  '_20080_',
  '_20081_',
  '_20082_',
  '_20083_',
  '_20084_',
  '_20085_',
  '_20086_',
  '_20087_',
  '_20088_',
  '_20089_',
  '_20090_',
  '_20091_',
  '_20092_',
  '_20093_',
  '_20094_',
  '_20095_',
  '_20096_',
  '_20097_',
  '_20098_',
  '_20099_',
  '_20100_',
  '_20101_',
  '_20102_',
  '_20103_',
  '_20104_',
  '_20105_',
  '_20106_',
  '_20107_',
  '_20108_',
  '_20253_',
  '_20254_',
  '_20255_',
  '_20256_',
  '_20257_',
  '_20258_',
  '_20262_',
  '_20263_',
  '_20264_',
  '_20266_',
  '_20268_',
  '_20269_',
  '_20270_',
  '_20272_',
  '_20273_',
  '_20274_',
  '_20275_',
  '_20278_',
  '_20279_',
  '_20280_',
  '_20281_',
  '_20282_',
  '_20283_',
  '_20285_',
  '_20286_',
  '_20287_',
  '_20288_',
  '_20289_',
  '_20290_',
  '_20291_',
  '_20293_',
  '_20295_',
  '_20297_',
  '_20298_',
  '_20299_',
  '_20300_',
  '_20301_',
  '_20302_',
  '_20303_',
  '_20304_',
  '_20305_',
  '_20306_',
  '_20307_',
  '_20308_',
  '_20309_',
  '_20310_',
  '_20311_',
  '_20312_',
  '_20313_',
  '_20315_',
  '_20317_',
  '_20318_',
  '_20319_',
  '_20320_',
  '_20322_',
  '_20323_',
  '_20324_',
  '_20325_',
  '_20328_',
  '_20330_',
  '_20331_',
  '_20332_',
  '_20333_',
  '_20336_',
  '_20337_',
  '_20338_',
  '_20340_',
  '_20341_',
  '_20342_',
  '_20344_',
  '_20345_',
  '_20346_',
  '_20347_',
  '_20348_',
  '_20411_',
  '_20412_',
  '_20415_',
  '_20416_',
  '_20417_',
  '_20420_',
  '_20421_',
  '_20423_',
  '_20424_',
  '_20426_',
  '_20427_',
  '_20428_',
  '_20429_',
  '_20430_',
  '_20432_',
  '_20433_',
  '_20434_',
  '_20435_',
  '_20436_',
  '_20437_',
  '_20438_',
  '_20439_',
  '_20440_',
  '_20441_',
  '_20442_',
  '_20443_',
  '_20444_',
  '_20447_',
  '_20448_',
  '_20450_',
  '_20451_',
  '_20452_',
  '_20453_',
  '_20454_',
  '_20455_',
  '_20459_',
  '_20460_',
  '_20461_',
  '_20462_',
  '_20463_',
  '_20464_',
  '_20465_',
  '_20466_',
  '_20467_',
  '_20468_',
  '_20469_',
  '_20470_',
  '_20471_',
  '_20472_',
  '_20473_',
  '_20474_',
  '_20475_',
  '_20476_',
  '_20477_',
  '_20478_',
  '_20479_',
  '_20480_',
  '_20481_',
  '_20482_',
  '_20483_',
  '_20484_',
  '_20485_',
  '_20486_',
  '_20487_',
  '_20488_',
  '_20489_',
  '_20491_',
  '_20492_',
  '_20493_',
  '_20494_',
  '_20495_',
  '_20496_',
  '_20497_',
  '_20498_',
  '_20499_',
  '_20500_',
  '_20501_',
  '_20502_',
  '_20503_',
  '_20504_',
  '_20505_',
  '_20506_',
  '_20507_',
  '_20508_',
  '_20509_',
  '_20510_',
  '_20512_',
  '_20513_',
  '_20515_',
  '_20516_',
  '_20517_',
  '_20518_',
  '_20519_',
  '_20522_',
  '_20523_',
  '_20524_',
  '_20525_',
  '_20526_',
  '_20527_',
  '_20528_',
  '_20529_',
  '_20530_',
  '_20531_',
  '_20534_',
  '_20535_',
  '_20536_',
  '_20537_',
  '_20538_',
  '_20539_',
  '_20540_',
  '_20541_',
  '_20542_',
  '_20543_',
  '_20544_',
  '_20545_',
  '_20546_',
  '_20547_',
  '_20548_',
  '_20549_',
  '_20550_',
  '_20551_',
  '_20552_',
  '_20553_',
  '_20554_',
  '_20555_',
  '_20556_',
  '_20557_',
  '_20558_',
  '_20559_',
  '_20560_',
  '_20561_',
  '_20562_',
  '_20563_',
  '_20564_',
  '_20565_',
  '_20566_',
  '_20567_',
  '_20568_',
  '_20569_',
  '_20570_',
  '_20571_',
  '_20572_',
  '_20573_',
  '_20574_',
  '_20575_',
  '_20576_',
  '_20577_',
  '_20578_',
  '_20579_',
  '_20580_',
  '_20581_',
  '_20582_',
  '_20583_',
  '_20584_',
  '_20585_',
  '_20586_',
  '_20587_',
  '_20588_',
  '_20589_',
  '_20590_',
  '_20591_',
  '_20592_',
  '_20593_',
  '_20594_',
  '_20595_',
  '_20596_',
  '_20597_',
  '_20598_',
  '_20599_',
  '_20600_',
  '_20601_',
  '_20602_',
  '_20603_',
  '_20604_',
  '_20605_',
  '_20606_',
  '_20607_',
  '_20608_',
  '_20609_',
  '_20610_',
  '_20611_',
  '_20612_',
  '_20613_',
  '_20614_',
  '_20615_',
  '_20616_',
  '_20617_',
  '_20618_',
  '_20619_',
  '_20620_',
  '_20621_',
  '_20622_',
  '_20623_',
  '_20624_',
  '_20625_',
  '_20626_',
  '_20627_',
  '_20628_',
  '_20629_',
  '_20630_',
  '_20631_',
  '_20632_',
  '_20633_',
  '_20634_',
  '_20635_',
  '_20636_',
  '_20637_',
  '_20638_',
  '_20639_',
  '_20640_',
  '_20641_',
  '_20642_',
  '_20643_',
  '_20644_',
  '_20645_',
  '_20646_',
  '_20647_',
  '_20648_',
  '_20649_',
  '_20650_',
  '_20651_',
  '_20652_',
  '_20653_',
  '_20654_',
  '_20655_',
  '_20656_',
  '_20657_',
  '_20658_',
  '_20659_',
  '_20660_',
  '_20661_',
  '_20662_',
  '_20663_',
  '_20664_',
  '_20666_',
  '_20667_',
  '_20668_',
  '_20669_',
  '_20670_',
  '_20671_',
  '_20672_',
  '_20673_',
  '_20674_',
  '_20675_',
  '_20676_',
  '_20677_',
  '_20678_',
  '_20679_',
  '_20680_',
  '_20681_',
  '_20682_',
  '_20683_',
  '_20684_',
  '_20685_',
  '_20686_',
  '_20687_',
  '_20688_',
  '_20689_',
  '_20690_',
  '_20691_',
  '_20692_',
  '_20693_',
  '_20694_',
  '_20695_',
  '_20696_',
  '_20697_',
  '_20750_',
  '_20751_',
  '_20752_',
  '_20753_',
  '_20754_',
  '_20755_',
  '_20757_',
  '_20758_',
  '_20759_',
  '_20760_',
  '_20762_',
  '_20763_',
  '_20764_',
  '_20765_',
  '_20766_',
  '_20767_',
  '_20768_',
  '_20769_',
  '_20972_',
  '_20973_',
  '_20974_',
  '_20983_',
  '_20984_',
  '_20985_',
  '_20986_',
  '_20987_',
  '_20988_',
  '_20989_',
  '_21611_',
  '_21612_',
  '_21613_',
  '_21614_',
  '_21615_',
  '_21616_',
  '_21617_',
  '_21618_',
  '_21619_',
  '_21620_',
  '_21621_',
  '_21622_',
  '_21623_',
  '_21624_',
  '_21625_',
  '_21626_',
  '_21627_',
  '_21628_',
  '_21629_',
  '_21630_',
  '_21631_',
  '_21632_',
  '_21633_',
  '_21634_',
  '_21635_',
  '_21636_',
  '_21637_',
  '_21638_',
  '_21639_',
  '_21640_',
  '_21641_',
  '_21642_',
  '_21643_',
  '_21644_',
  '_21645_',
  '_21646_',
  '_21647_',
  '_21648_',
  '_21649_',
  '_21650_',
  '_21651_',
  '_21652_',
  '_21653_',
  '_21654_',
  '_21656_',
  '_21657_',
  '_21658_',
  '_21659_',
  '_21660_',
  '_21661_',
  '_21662_',
  '_21663_',
  '_21664_',
  '_21665_',
  '_21666_',
  '_21667_',
  '_21668_',
  '_21669_',
  '_21670_',
  '_21671_',
  '_21672_',
  '_21673_',
  '_21674_',
  '_21675_',
  '_21676_',
  '_21677_',
  '_21678_',
  '_21681_',
  '_21682_',
  '_21683_',
  '_21684_',
  '_21685_',
  '_21686_',
  '_21687_',
  '_21688_',
  '_21689_',
  '_21690_',
  '_21691_',
  '_21692_',
  '_21693_',
  '_21694_',
  '_21695_',
  '_21696_',
  '_21697_',
  '_21698_',
  '_21699_',
  '_21700_',
  '_21701_',
  '_21702_',
  '_21703_',
  '_21704_',
  '_21705_',
  '_21707_',
  '_21708_',
  '_21709_',
  '_21710_',
  '_21711_',
  '_21713_',
  '_21714_',
  '_21715_',
  '_21716_',
  '_21717_',
  '_21718_',
  '_21719_',
  '_21720_',
  '_21721_',
  '_21722_',
  '_21723_',
  '_21724_',
  '_21725_',
  '_21726_',
  '_21728_',
  '_21729_',
  '_21730_',
  '_21732_',
  '_21733_',
  '_21734_',
  '_21735_',
  '_21736_',
  '_21737_',
  '_21738_',
  '_21739_',
  '_21848_',
  '_21849_',
  '_21850_',
  '_21851_',
  '_21852_',
  '_21853_',
  '_21854_',
  '_21855_',
  '_21856_',
  '_21857_',
  '_21858_',
  '_21859_',
  '_21860_',
  '_21861_',
  '_21862_',
  '_21863_',
  '_21864_',
  '_21865_',
  '_21869_',
  '_21870_',
  '_21871_',
  '_21872_',
  '_21873_',
  '_21874_',
  '_21875_',
  '_21876_',
  '_21877_',
  '_21878_',
  '_21879_',
  '_21881_',
  '_21882_',
  '_21883_',
  '_21884_',
  '_21885_',
  '_21886_',
  '_21888_',
  '_21889_',
  '_21890_',
  '_21891_',
  '_21892_',
  '_21893_',
  '_21894_',
  '_21895_',
  '_21896_',
  '_21897_',
  '_21898_',
  '_21899_',
  '_21900_',
  '_21901_',
  '_21902_',
  '_21903_',
  '_21904_',
  '_21905_',
  '_21906_',
  '_21907_',
  '_21908_',
  '_21909_',
  '_21910_',
  '_21912_',
  '_21913_',
  '_21914_',
  '_21915_',
  '_21916_',
  '_21917_',
  '_21918_',
  '_21919_',
  '_21920_',
  '_21921_',
  '_21922_',
  '_21923_',
  '_21924_',
  '_21925_',
  '_21926_',
  '_21927_',
  '_21928_',
  '_21929_',
  '_21930_',
  '_21931_',
  '_21932_',
  '_21933_',
  '_21934_',
  '_21935_',
  '_21936_',
  '_21937_',
  '_21938_',
  '_21939_',
  '_21940_',
  '_21941_',
  '_21942_',
  '_21943_',
  '_21944_',
  '_21945_',
  '_21946_',
  '_21947_',
  '_21948_',
  '_21949_',
  '_21950_',
  '_21951_',
  '_21952_',
  '_21953_',
  '_21954_',
  '_21955_',
  '_21956_',
  '_21957_',
  '_21958_',
  '_21959_',
  '_21960_',
  '_21961_',
  '_21962_',
  '_21963_',
  '_21964_',
  '_21965_',
  '_21966_',
  '_21967_',
  '_21968_',
  '_21969_',
  '_21970_',
  '_21971_',
  '_21972_',
  '_21973_',
  '_21974_',
  '_21975_',
  '_21976_',
  '_21977_',
  '_21978_',
  '_21979_',
  '_21980_',
  '_21981_',
  '_21982_',
  '_21983_',
  '_21984_',
  '_21985_',
  '_21986_',
  '_21987_',
  '_21988_',
  '_21989_',
  '_21990_',
  '_21991_',
  '_21992_',
  '_21993_',
  '_21994_',
  '_21995_',
  '_21996_',
  '_21999_',
  '_22000_',
  '_22001_',
  '_22002_',
  '_22003_',
  '_22004_',
  '_22005_',
  '_22006_',
  '_22007_',
  '_22008_',
  '_22009_',
  '_22010_',
  '_22011_',
  '_22012_',
  '_22013_',
  '_22014_',
  '_22015_',
  '_22016_',
  '_22017_',
  '_22018_',
  '_22019_',
  '_22020_',
  '_22021_',
  '_22022_',
  '_22023_',
  '_22024_',
  '_22025_',
  '_22026_',
  '_22027_',
  '_22028_',
  '_22029_',
  '_22030_',
  '_22031_',
  '_22032_',
  '_22033_',
  '_22034_',
  '_22035_',
  '_22036_',
  '_22037_',
  '_22038_',
  '_22039_',
  '_22040_',
  '_22041_',
  '_22042_',
  '_22043_',
  '_22044_',
  '_22045_',
  '_22046_',
  '_22047_',
  '_22048_',
  '_22049_',
  '_22050_',
  '_22051_',
  '_22052_',
  '_22053_',
  '_22054_',
  '_22055_',
  '_22056_',
  '_22057_',
  '_22058_',
  '_22059_',
  '_22060_',
  '_22061_',
  '_22062_',
  '_22063_',
  '_22064_',
  '_22065_',
  '_22066_',
  '_22067_',
  '_22068_',
  '_22069_',
  '_22070_',
  '_22071_',
  '_22072_',
  '_22073_',
  '_22074_',
  '_22075_',
  '_22076_',
  '_22077_',
  '_22078_',
  '_22079_',
  '_22080_',
  '_22081_',
  '_22082_',
  '_22083_',
  '_22084_',
  '_22085_',
  '_22086_',
  '_22087_',
  '_22088_',
  '_22089_',
  '_22090_',
  '_22091_',
  '_22092_',
  '_22093_',
  '_22094_',
  '_22095_',
  '_22096_',
  '_22097_',
  '_22098_',
  '_22099_',
  '_22100_',
  '_22101_',
  '_22102_',
  '_22103_',
  '_22104_',
  '_22105_',
  '_22106_',
  '_22107_',
  '_22108_',
  '_22109_',
  '_22110_',
  '_22111_',
  '_22112_',
  '_22113_',
  '_22114_',
  '_22115_',
  '_22116_',
  '_22117_',
  '_22118_',
  '_22119_',
  '_22120_',
  '_22121_',
  '_22122_',
  '_22123_',
  '_22124_',
  '_22125_',
  '_22126_',
  '_22127_',
  '_22128_',
  '_22129_',
  '_22130_',
  '_22131_',
  '_22132_',
  '_22133_',
  '_22134_',
  '_22135_',
  '_22136_',
  '_22137_',
  '_22138_',
  '_22139_',
  '_22140_',
  '_22142_',
  '_22143_',
  '_22144_',
  '_22145_',
  '_22146_',
  '_22147_',
  '_22148_',
  '_22149_',
  '_22150_',
  '_22151_',
  '_22152_',
  '_22153_',
  '_22154_',
  '_22155_',
  '_22156_',
  '_22157_',
  '_22158_',
  '_22159_',
  '_22162_',
  '_22163_',
  '_22164_',
  '_22165_',
  '_22166_',
  '_22167_',
  '_22168_',
  '_22169_',
  '_22170_',
  '_22171_',
  '_22172_',
  '_22173_',
  '_22174_',
  '_22175_',
  '_22176_',
  '_22177_',
  '_22178_',
  '_22179_',
  '_22180_',
  '_22181_',
  '_22182_',
  '_22183_',
  '_22184_',
  '_22185_',
  '_22187_',
  '_22188_',
  '_22189_',
  '_22190_',
  '_22191_',
  '_22192_',
  '_22193_',
  '_22194_',
  '_22195_',
  '_22196_',
  '_22197_',
  '_22198_',
  '_22199_',
  '_22200_',
  '_22201_',
  '_22202_',
  '_22203_',
  '_22204_',
  '_22205_',
  '_22206_',
  '_22207_',
  '_22208_',
  '_22209_',
  '_22210_',
  '_22211_',
  '_22212_',
  '_22213_',
  '_22214_',
  '_22215_',
  '_22216_',
  '_22217_',
  '_22218_',
  '_22219_',
  '_22220_',
  '_22221_',
  '_22222_',
  '_22223_',
  '_22224_',
  '_22225_',
  '_22226_',
  '_22227_',
  '_22228_',
  '_22229_',
  '_22230_',
  '_22231_',
  '_22232_',
  '_22233_',
  '_22234_',
  '_22235_',
  '_22236_',
  '_22237_',
  '_22238_',
  '_22239_',
  '_22240_',
  '_22241_',
  '_22242_',
  '_22243_',
  '_22244_',
  '_22245_',
  '_22246_',
  '_22247_',
  '_22248_',
  '_22249_',
  '_22251_',
  '_22252_',
  '_22253_',
  '_22254_',
  '_22255_',
  '_22256_',
  '_22257_',
  '_22258_',
  '_22259_',
  '_22260_',
  '_22261_',
  '_22262_',
  '_22263_',
  '_22264_',
  '_22265_',
  '_22266_',
  '_22267_',
  '_22268_',
  '_22269_',
  '_22270_',
  '_22271_',
  '_22272_',
  '_22273_',
  '_22274_',
  '_22275_',
  '_22276_',
  '_22277_',
  '_22278_',
  '_22279_',
  '_22280_',
  '_22281_',
  '_22282_',
  '_22283_',
  '_22284_',
  '_22285_',
  '_22286_',
  '_22287_',
  '_22288_',
  '_22289_',
  '_22290_',
  '_22291_',
  '_22292_',
  '_22293_',
  '_22294_',
  '_22295_',
  '_22296_',
  '_22297_',
  '_22298_',
  '_22299_',
  '_22300_',
  '_22301_',
  '_22302_',
  '_22303_',
  '_22304_',
  '_22305_',
  '_22306_',
  '_22307_',
  '_22308_',
  '_22309_',
  '_22310_',
  '_22311_',
  '_22312_',
  '_22313_',
  '_22314_',
  '_22315_',
  '_22316_',
  '_22317_',
  '_22318_',
  '_22319_',
  '_22320_',
  '_22321_',
  '_22322_',
  '_22323_',
  '_22324_',
  '_22325_',
  '_22326_',
  '_22327_',
  '_22328_',
  '_22329_',
  '_22330_',
  '_22331_',
  '_22332_',
  '_22333_',
  '_22334_',
  '_22335_',
  '_22336_',
  '_22337_',
  '_22338_',
  '_22339_',
  '_22340_',
  '_22341_',
  '_22342_',
  '_22343_',
  '_22344_',
  '_22345_',
  '_22346_',
  '_22347_',
  '_22348_',
  '_22349_',
  '_22350_',
  '_22352_',
  '_22353_',
  '_22354_',
  '_22355_',
  '_22356_',
  '_22357_',
  '_22358_',
  '_22359_',
  '_22360_',
  '_22361_',
  '_22362_',
  '_22363_',
  '_22364_',
  '_22365_',
  '_22366_',
  '_22367_',
  '_22370_',
  '_22371_',
  '_22372_',
  '_22373_',
  '_22375_',
  '_22376_',
  '_22378_',
  '_22379_',
  '_22380_',
  '_22381_',
  '_22383_',
  '_22384_',
  '_22385_',
  '_22386_',
  '_22387_',
  '_22388_',
  '_22389_',
  '_22390_',
  '_22391_',
  '_22392_',
  '_22393_',
  '_22394_',
  '_22395_',
  '_22396_',
  '_22397_',
  '_22398_',
  '_22399_',
  '_22400_',
  '_22402_',
  '_22403_',
  '_22404_',
  '_22405_',
  '_22406_',
  '_22407_',
  '_22408_',
  '_22409_',
  '_22410_',
  '_22411_',
  '_22412_',
  '_22413_',
  '_22414_',
  '_22415_',
  '_22416_',
  '_22417_',
  '_22418_',
  '_22419_',
  '_22420_',
  '_22421_',
  '_22422_',
  '_22423_',
  '_22424_',
  '_22425_',
  '_22426_',
  '_22428_',
  '_22429_',
  '_22430_',
  '_22431_',
  '_22432_',
  '_22435_',
  '_22436_',
  '_22437_',
  '_22438_',
  '_22439_',
  '_22440_',
  '_22441_',
  '_22442_',
  '_22443_',
  '_22444_',
  '_22445_',
  '_22446_',
  '_22447_',
  '_22448_',
  '_22449_',
  '_22450_',
  '_22451_',
  '_22452_',
  '_22453_',
  '_22454_',
  '_22455_',
  '_22456_',
  '_22457_',
  '_22458_',
  '_22459_',
  '_22460_',
  '_22461_',
  '_22462_',
  '_22463_',
  '_22464_',
  '_22465_',
  '_22466_',
  '_22467_',
  '_22468_',
  '_22469_',
  '_22470_',
  '_22471_',
  '_22472_',
  '_22473_',
  '_22474_',
  '_22475_',
  '_22476_',
  '_22477_',
  '_22478_',
  '_22479_',
  '_22480_',
  '_22481_',
  '_22482_',
  '_22483_',
  '_22484_',
  '_22485_',
  '_22486_',
  '_22487_',
  '_22488_',
  '_22489_',
  '_22490_',
  '_22491_',
  '_22492_',
  '_22493_',
  '_22494_',
  '_22495_',
  '_22496_',
  '_22497_',
  '_22498_',
  '_22499_',
  '_22500_',
  '_22501_',
  '_22502_',
  '_22503_',
  '_22505_',
  '_22506_',
  '_22507_',
  '_22508_',
  '_22509_',
  '_22510_',
  '_22511_',
  '_22512_',
  '_22513_',
  '_22515_',
  '_22516_',
  '_22517_',
  '_22518_',
  '_22519_',
  '_22520_',
  '_22522_',
  '_22523_',
  '_22524_',
  '_22525_',
  '_22526_',
  '_22527_',
  '_22528_',
  '_22529_',
  '_22530_',
  '_22531_',
  '_22532_',
  '_22533_',
  '_22534_',
  '_22535_',
  '_22536_',
  '_22537_',
  '_22538_',
  '_22539_',
  '_22540_',
  '_22541_',
  '_22542_',
  '_22543_',
  '_22544_',
  '_22545_',
  '_22547_',
  '_22548_',
  '_22549_',
  '_22550_',
  '_22551_',
  '_22552_',
  '_22553_',
  '_22554_',
  '_22555_',
  '_22556_',
  '_22557_',
  '_22558_',
  '_22559_',
  '_22560_',
  '_22561_',
  '_22562_',
  '_22563_',
  '_22564_',
  '_22565_',
  '_22566_',
  '_22567_',
  '_22568_',
  '_22569_',
  '_22571_',
  '_22572_',
  '_22573_',
  '_22574_',
  '_22575_',
  '_22576_',
  '_22577_',
  '_22578_',
  '_22579_',
  '_22580_',
  '_22581_',
  '_22582_',
  '_22583_',
  '_22584_',
  '_22585_',
  '_22586_',
  '_22587_',
  '_22588_',
  '_22589_',
  '_22590_',
  '_22591_',
  '_22592_',
  '_22593_',
  '_22594_',
  '_22595_',
  '_22596_',
  '_22597_',
  '_22598_',
  '_22599_',
  '_22600_',
  '_22601_',
  '_22602_',
  '_22603_',
  '_22604_',
  '_22605_',
  '_22606_',
  '_22607_',
  '_22608_',
  '_22609_',
  '_22610_',
  '_22611_',
  '_22612_',
  '_22613_',
  '_22614_',
  '_22615_',
  '_22616_',
  '_22617_',
  '_22618_',
  '_22619_',
  '_22620_',
  '_22621_',
  '_22622_',
  '_22623_',
  '_22624_',
  '_22625_',
  '_22626_',
  '_22627_',
  '_22628_',
  '_22629_',
  '_22630_',
  '_22631_',
  '_22632_',
  '_22633_',
  '_22634_',
  '_22635_',
  '_22636_',
  '_22637_',
  '_22638_',
  '_22639_',
  '_22640_',
  '_22641_',
  '_22642_',
  '_22643_',
  '_22644_',
  '_22645_',
  '_22646_',
  '_22647_',
  '_22648_',
  '_22649_',
  '_22650_',
  '_22651_',
  '_22652_',
  '_22653_',
  '_22654_',
  '_22655_',
  '_22656_',
  '_22657_',
  '_22658_',
  '_22659_',
  '_22660_',
  '_22661_',
  '_22662_',
  '_22663_',
  '_22664_',
  '_22665_',
  '_22666_',
  '_22667_',
  '_22668_',
  '_22669_',
  '_22670_',
  '_22671_',
  '_22672_',
  '_22673_',
  '_22674_',
  '_22675_',
  '_22676_',
  '_22677_',
  '_22678_',
  '_22679_',
  '_22680_',
  '_22681_',
  '_22682_',
  '_22683_',
  '_22684_',
  '_22685_',
  '_22686_',
  '_22687_',
  '_22688_',
  '_22689_',
  '_22690_',
  '_22691_',
  '_22692_',
  '_22693_',
  '_22694_',
  '_22695_',
  '_22696_',
  '_22697_',
  '_22698_',
  '_22699_',
  '_22700_',
  '_22701_',
  '_22702_',
  '_22703_',
  '_22704_',
  '_22705_',
  '_22706_',
  '_22707_',
  '_22708_',
  '_22709_',
  '_22710_',
  '_22711_',
  '_22712_',
  '_22713_',
  '_22714_',
  '_22717_',
  '_22719_',
  '_22720_',
  '_22721_',
  '_22722_',
  '_22723_',
  '_22724_',
  '_22725_',
  '_22726_',
  '_22727_',
  '_22728_',
  '_22729_',
  '_22730_',
  '_22731_',
  '_22732_',
  '_22733_',
  '_22734_',
  '_22735_',
  '_22736_',
  '_22737_',
  '_22739_',
  '_22740_',
  '_22741_',
  '_22742_',
  '_22743_',
  '_22744_',
  '_22745_',
  '_22746_',
  '_22747_',
  '_22748_',
  '_22749_',
  '_22750_',
  '_22751_',
  '_22752_',
  '_22753_',
  '_22754_',
  '_22755_',
  '_22756_',
  '_22757_',
  '_22758_',
  '_22759_',
  '_22760_',
  '_22761_',
  '_22762_',
  '_22763_',
  '_22764_',
  '_22765_',
  '_22766_',
  '_22767_',
  '_22768_',
  '_22769_',
  '_22770_',
  '_22771_',
  '_22774_',
  '_22775_',
  '_22776_',
  '_22777_',
  '_22778_',
  '_22779_',
  '_22780_',
  '_22781_',
  '_22782_',
  '_22783_',
  '_22784_',
  '_22785_',
  '_22786_',
  '_22787_',
  '_22788_',
  '_22789_',
  '_22790_',
  '_22791_',
  '_22792_',
  '_22793_',
  '_22794_',
  '_22795_',
  '_22796_',
  '_22797_',
  '_22798_',
  '_22799_',
  '_22800_',
  '_22801_',
  '_22802_',
  '_22803_',
  '_22804_',
  '_22805_',
  '_22806_',
  '_22807_',
  '_22808_',
  '_22809_',
  '_22810_',
  '_22811_',
  '_22812_',
  '_22813_',
  '_22814_',
  '_22815_',
  '_22816_',
  '_22817_',
  '_22818_',
  '_22819_',
  '_22820_',
  '_22821_',
  '_22822_',
  '_22823_',
  '_22824_',
  '_22825_',
  '_22826_',
  '_22827_',
  '_22828_',
  '_22829_',
  '_22830_',
  '_22831_',
  'fanout4330',
  'fanout5594',
  'rebuffer1832',
  'rebuffer1833',
  'rebuffer1834',
  'rebuffer1835',
  'rebuffer1836',
  'rebuffer1837',
  'rebuffer1838',
  'rebuffer1839',
  'rebuffer1840',
  'rebuffer1841',
  'rebuffer1842',
  'rebuffer1843',
  'rebuffer1844',
  'rebuffer1846',
  'rebuffer1847',
  'rebuffer1848',
  'rebuffer1849',
  'rebuffer1850',
  'rebuffer1851',
  'rebuffer1852',
  'rebuffer1853',
  'rebuffer1854',
  'rebuffer1855',
  'rebuffer1856',
  'rebuffer1857',
  'rebuffer1858',
  'rebuffer1859',
  'rebuffer1860',
  'rebuffer1861',
  'rebuffer1863',
  'rebuffer1865',
  'rebuffer1866',
  'rebuffer1867',
  'rebuffer1868',
  'rebuffer1869',
  'rebuffer1870',
  'rebuffer1871',
  'rebuffer1872',
  'rebuffer1876',
  'rebuffer1877',
  'rebuffer1878',
  'rebuffer1879',
  'rebuffer1882',
  'rebuffer1883',
  'rebuffer1884',
  'rebuffer1885',
  'rebuffer1886',
  'rebuffer1887',
  'rebuffer1888',
  'rebuffer1889',
  'rebuffer1890',
  'rebuffer1891',
  'rebuffer1892',
  'rebuffer1893',
  'rebuffer1894',
  'rebuffer1895',
  'rebuffer1896',
  'rebuffer1897',
  'rebuffer1898',
  'rebuffer1899',
  'rebuffer1900',
  'rebuffer1901',
  'rebuffer1902',
  'rebuffer1903',
  'rebuffer1904',
  'rebuffer1905',
  'rebuffer1906',
  'rebuffer1907',
  'rebuffer2335',
  'rebuffer2343',
  'rebuffer2344',
  'rebuffer2444',
  'rebuffer2445',
  'rebuffer2446',
  'rebuffer2448',
  'rebuffer2449',
  'rebuffer2450',
  'rebuffer2561',
  'rebuffer2563',
  'rebuffer2604',
  'rebuffer2605',
  'rebuffer2606',
  'rebuffer2607',
  'rebuffer2608',
  'rebuffer2609',
  'rebuffer2611',
  'rebuffer3210',
  'rebuffer3211',
  'rebuffer3212',
  'rebuffer3367',
  'rebuffer3408',
  'rebuffer3493',
  'rebuffer3564',
  'rebuffer3570',
  'rebuffer3574',
  'rebuffer3687',
  'rebuffer3688',
  'rebuffer3790',
  'rebuffer3792',
  'rebuffer3826',
  'rebuffer3853',
  'rebuffer3876',
  'rebuffer3889',
  'rebuffer3956',
  'rebuffer4083',
  'rebuffer4086',
  'rebuffer4088',
  'rebuffer4196',
  'rebuffer4216',
  'rebuffer4217',
  'rebuffer4246',
  'rebuffer4247',
  'rebuffer4263',
  'rebuffer4264',
  'rebuffer4268',
  'rebuffer4269',
  'rebuffer4403',
  'rebuffer4404',
  'rebuffer4405',
  'rebuffer4406',
  'rebuffer4407',
  'rebuffer4408',
  'rebuffer4409',
  'rebuffer4410',
  'rebuffer4411',
  'rebuffer4412',
  'rebuffer4413',
  'rebuffer4414',
  'rebuffer4415',
  'rebuffer4416',
  'rebuffer4417',
  'rebuffer4418',
  'rebuffer4419',
  'rebuffer4420',
  'rebuffer4547',
  'rebuffer4580',
  'rebuffer4691',
  'rebuffer4781',
  'rebuffer4782',
  'rebuffer4783',
  'rebuffer5384',
]
