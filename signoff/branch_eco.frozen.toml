# generated-by: flow/eco/common.tcl, start cells that the ECO removed or moved
[frozen]
except = [
  '_16382_',
  '_16391_',
  '_16396_',
  '_16397_',
  '_16398_',
  '_16399_',
  '_16401_',
  '_16404_',
  '_16405_',
  '_16406_',
  '_16407_',
  '_16410_',
  '_16411_',
  '_16415_',
  '_16416_',
  '_16417_',
  '_16418_',
  '_16420_',
  '_16421_',
  '_16423_',
  '_16425_',
  '_16427_',
  '_16430_',
  '_16431_',
  '_16432_',
  '_16434_',
  '_16436_',
  '_16438_',
  '_16440_',
  '_16441_',
  '_16444_',
  '_16445_',
  '_16446_',
  '_16447_',
  '_16448_',
  '_16451_',
  '_16452_',
  '_16453_',
  '_16454_',
  '_16455_',
  '_16456_',
  '_16457_',
  '_16460_',
  '_16461_',
  '_16462_',
  '_16463_',
  '_16464_',
  '_16465_',
  '_16466_',
  '_16467_',
  '_16470_',
  '_16471_',
  '_16472_',
  '_16473_',
  '_16475_',
  '_16476_',
  '_16477_',
  '_16478_',
  '_16479_',
  '_16487_',
  '_16488_',
  '_16489_',
  '_16491_',
  '_16492_',
  '_16493_',
  '_16495_',
  '_16497_',
  '_16498_',
  '_16499_',
  '_16500_',
  '_16501_',
  '_16502_',
  '_16503_',
  '_16506_',
  '_16551_',
  '_16597_',
  '_16599_',
  '_16719_',
  '_16720_',
  '_16725_',
  '_16726_',
  '_16727_',
  '_16728_',
  '_16729_',
  '_16734_',
  '_16735_',
  '_16736_',
  '_16737_',
  '_16738_',
  '_16739_',
  '_16740_',
  '_16741_',
  '_16742_',
  '_16743_',
  '_16744_',
  '_16745_',
  '_16958_',
  '_16999_',
  '_17064_',
  '_17066_',
  '_17067_',
  '_17069_',
  '_17073_',
  '_17074_',
  '_17075_',
  '_17076_',
  '_17077_',
  '_17079_',
  '_17080_',
  '_17083_',
  '_17084_',
  '_17085_',
  '_17086_',
  '_17087_',
  '_17088_',
  '_17089_',
  '_17090_',
  '_17091_',
  '_17093_',
  '_17094_',
  '_17096_',
  '_17097_',
  '_17099_',
  '_17104_',
  '_17107_',
  '_17108_',
  '_17109_',
  '_17110_',
  '_17112_',
  '_17118_',
  '_17119_',
  '_17120_',
  '_17121_',
  '_17122_',
  '_17123_',
  '_17125_',
  '_17126_',
  '_17127_',
  '_17128_',
  '_17521_',
  '_17522_',
  '_17523_',
  '_17524_',
  '_17525_',
  '_17526_',
  '_17527_',
  '_17528_',
  '_17529_',
  '_17531_',
  '_18333_',
  '_18334_',
  '_18336_',
  '_18337_',
  '_18338_',
  '_18340_',
  '_18342_',
  '_18343_',
  '_18344_',
  '_18345_',
  '_18346_',
  '_18347_',
  '_18348_',
  '_18349_',
  '_18350_',
  '_18351_',
  '_18352_',
  '_18353_',
  '_18355_',
  '_18356_',
  '_18359_',
  '_18361_',
  '_18362_',
  '_18363_',
  '_18364_',
  '_18366_',
  '_18369_',
  '_18370_',
  '_18373_',
  '_18374_',
  '_18375_',
  '_18377_',
  '_18378_',
  '_18379_',
  '_18380_',
  '_18383_',
  '_18384_',
  '_18385_',
  '_18387_',
  '_18389_',
  '_18391_',
  '_18392_',
  '_18393_',
  '_18394_',
  '_18395_',
  '_18396_',
  '_18397_',
  '_18398_',
  '_18399_',
  '_18400_',
  '_18402_',
  '_18404_',
  '_18405_',
  '_18408_',
  '_18409_',
  '_18410_',
  '_18411_',
  '_18412_',
  '_18413_',
  '_18414_',
  '_18417_',
  '_18418_',
  '_18419_',
  '_18420_',
  '_18421_',
  '_18422_',
  '_18423_',
  '_18424_',
  '_18425_',
  '_18426_',
  '_18433_',
  '_18434_',
  '_18436_',
  '_18437_',
  '_18438_',
  '_18439_',
  '_18440_',
  '_18482_',
  '_18483_',
  '_18484_',
  '_18485_',
  '_18486_',
  '_18487_',
  '_18488_',
  '_18489_',
  '_18490_',
  '_18491_',
  '_18492_',
  '_18493_',
  '_18494_',
  '_18495_',
  '_18496_',
  '_18497_',
  '_18498_',
  '_18499_',
  '_18500_',
  '_18501_',
  '_18502_',
  '_18503_',
  '_18504_',
  '_18505_',
  '_18506_',
  '_18507_',
  '_18510_',
  '_18511_',
  '_18512_',
  '_18513_',
  '_18515_',
  '_18517_',
  '_18518_',
  '_18519_',
  '_18520_',
  '_18521_',
  '_18522_',
  '_18523_',
  '_18524_',
  '_18525_',
  '_18528_',
  '_18529_',
  '_18530_',
  '_18531_',
  '_18532_',
  '_18533_',
  '_18534_',
  '_18535_',
  '_18536_',
  '_18537_',
  '_18538_',
  '_18541_',
  '_18542_',
  '_18543_',
  '_18544_',
  '_18545_',
  '_18546_',
  '_18547_',
  '_18548_',
  '_18549_',
  '_18550_',
  '_18551_',
  '_18552_',
  '_18553_',
  '_18554_',
  '_18555_',
  '_18556_',
  '_18557_',
  '_18558_',
  '_18559_',
  '_18560_',
  '_18561_',
  '_18562_',
  '_18563_',
  '_18564_',
  '_18565_',
  '_18566_',
  '_18567_',
  '_18568_',
  '_18569_',
  '_18570_',
  '_18571_',
  '_18573_',
  '_18574_',
  '_18575_',
  '_18576_',
  '_18577_',
  '_18579_',
  '_18580_',
  '_18581_',
  '_18582_',
  '_18583_',
  '_18584_',
  '_18585_',
  '_18588_',
  '_18591_',
  '_18592_',
  '_18593_',
  '_18594_',
  '_18595_',
  '_18596_',
  '_18597_',
  '_18598_',
  '_18599_',
  '_18602_',
  '_18603_',
  '_18604_',
  '_18605_',
  '_18606_',
  '_18607_',
  '_18609_',
  '_18610_',
  '_18611_',
  '_18612_',
  '_18613_',
  '_18614_',
  '_18615_',
  '_18616_',
  '_18617_',
  '_18618_',
  '_18619_',
  '_18620_',
  '_18621_',
  '_18622_',
  '_18623_',
  '_18624_',
  '_18625_',
  '_18626_',
  '_18628_',
  '_18629_',
  '_18631_',
  '_18632_',
  '_18633_',
  '_18634_',
  '_18635_',
  '_18636_',
  '_18637_',
  '_18638_',
  '_18639_',
  '_18640_',
  '_18641_',
  '_18642_',
  '_18643_',
  '_18644_',
  '_18645_',
  '_18647_',
  '_18648_',
  '_18649_',
  '_18650_',
  '_18651_',
  '_18652_',
  '_18653_',
  '_18654_',
  '_18655_',
  '_18656_',
  '_18657_',
  '_18658_',
  '_18659_',
  '_18660_',
  '_18661_',
  '_18662_',
  '_18663_',
  '_18664_',
  '_18665_',
  '_18666_',
  '_18667_',
  '_18668_',
  '_18669_',
  '_18670_',
  '_18671_',
  '_18672_',
  '_18673_',
  '_18674_',
  '_18675_',
  '_18676_',
  '_18677_',
  '_18678_',
  '_18679_',
  '_18680_',
  '_18681_',
  '_18682_',
  '_18683_',
  '_18684_',
  '_18685_',
  '_18686_',
  '_19052_',
  '_19053_',
  '_19054_',
  '_19055_',
  '_19056_',
  '_19057_',
  '_19058_',
  '_19059_',
  '_19060_',
  '_19061_',
  '_19062_',
  '_19063_',
  '_19064_',
  '_19065_',
  '_19066_',
  '_19067_',
  '_19068_',
  '_19069_',
  '_19070_',
  '_19071_',
  '_19072_',
  '_19073_',
  '_19074_',
  '_19075_',
  '_19076_',
  '_19077_',
  '_19078_',
  '_19079_',
  '_19080_',
  '_19081_',
  '_19082_',
  '_19083_',
  '_19084_',
  '_19085_',
  '_19086_',
  '_19087_',
  '_19088_',
  '_19089_',
  '_19090_',
  '_19091_',
  '_19092_',
  '_19093_',
  '_19094_',
  '_19095_',
  '_19096_',
  '_19097_',
  '_19098_',
  '_19099_',
  '_19100_',
  '_19101_',
  '_19102_',
  '_19103_',
  '_19104_',
  '_19108_',
  '_19228_',
  '_19229_',
  '_19598_',
  '_19599_',
  '_19600_',
  '_19609_',
  '_19610_',
  '_19613_',
  '_19614_',
  '_19615_',
  '_19616_',
  '_19617_',
  '_19618_',
  '_19620_',
  '_19621_',
  '_19623_',
  '_19625_',
  '_19626_',
  '_19627_',
  '_19628_',
  '_19629_',
  '_19631_',
  '_19632_',
  '_19633_',
  '_19634_',
  '_19635_',
  '_19636_',
  '_19637_',
  '_19638_',
  '_19639_',
  '_19640_',
  '_19641_',
  '_19642_',
  '_19643_',
  '_19644_',
  '_19647_',
  '_19648_',
  '_19649_',
  '_19650_',
  '_19651_',
  '_19652_',
  '_19653_',
  '_19654_',
  '_19655_',
  '_19656_',
  '_19657_',
  '_19658_',
  '_19659_',
  '_19660_',
  '_19661_',
  '_19663_',
  '_19664_',
  '_19665_',
  '_19666_',
  '_19667_',
  '_19668_',
  '_19669_',
  '_19670_',
  '_19671_',
  '_19673_',
  '_19674_',
  '_19675_',
  '_19676_',
  '_19677_',
  '_19678_',
  '_19679_',
  '_19680_',
  '_19681_',
  '_19684_',
  '_19685_',
  '_19686_',
  '_19687_',
  '_19688_',
  '_19689_',
  '_19690_',
  '_19691_',
  '_19692_',
  '_19693_',
  '_19694_',
  '_19695_',
  '_19696_',
  '_19697_',
  '_19698_',
  '_19699_',
  '_19700_',
  '_19701_',
  '_19703_',
  '_19704_',
  '_19705_',
  '_19706_',
  '_19707_',
  '_19708_',
  '_19709_',
  '_19710_',
  '_19711_',
  '_19712_',
  '_19713_',
  '_19714_',
  '_19715_',
  '_19716_',
  '_19717_',
  '_19718_',
  '_19719_',
  '_19720_',
  '_19721_',
  '_19722_',
  '_19723_',
  '_19724_',
  '_19725_',
  '_19726_',
  '_19727_',
  '_19728_',
  '_19729_',
  '_19730_',
  '_19731_',
  '_19732_',
  '_19733_',
  '_19734_',
  '_19735_',
  '_19738_',
  '_19739_',
  '_19740_',
  '_19741_',
  '_19742_',
  '_19745_',
  '_19746_',
  '_19747_',
  '_19748_',
  '_19749_',
  '_19750_',
  '_19751_',
  '_19752_',
  '_19753_',
  '_19754_',
  '_19755_',
  '_19756_',
  '_19757_',
  '_19758_',
  '_19759_',
  '_19760_',
  '_19761_',
  '_19762_',
  '_19763_',
  '_19764_',
  '_19766_',
  '_19767_',
  '_19768_',
  '_19769_',
  '_19770_',
  '_19771_',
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
  '_19783_',
  '_19784_',
  '_19785_',
  '_19786_',
  '_19787_',
  '_19788_',
  '_19789_',
  '_19790_',
  '_19791_',
  '_19792_',
  '_19794_',
  '_19795_',
  '_19796_',
  '_19797_',
  '_19799_',
  '_19800_',
  '_19801_',
  '_19802_',
  '_19803_',
  '_19804_',
  '_19805_',
  '_19806_',
  '_19807_',
  '_19808_',
  '_19809_',
  '_19810_',
  '_19812_',
  '_19813_',
  '_19814_',
  '_19815_',
  '_19816_',
  '_19817_',
  '_19818_',
  '_19819_',
  '_19820_',
  '_19821_',
  '_19822_',
  '_19823_',
  '_19824_',
  '_19825_',
  '_19826_',
  '_19827_',
  '_19828_',
  '_19829_',
  '_19830_',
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
  '_20293_',
  '_20299_',
  '_20300_',
  '_20331_',
  '_20332_',
  '_20333_',
  '_20764_',
  '_20765_',
  '_20766_',
  '_20767_',
  '_20768_',
  '_20769_',
  '_20770_',
  '_20771_',
  '_20772_',
  '_20773_',
  '_20774_',
  '_20775_',
  '_20776_',
  '_20777_',
  '_20779_',
  '_20780_',
  '_20781_',
  '_20782_',
  '_20783_',
  '_20784_',
  '_20785_',
  '_20787_',
  '_20788_',
  '_20789_',
  '_20790_',
  '_20791_',
  '_20792_',
  '_20793_',
  '_20794_',
  '_20795_',
  '_20796_',
  '_20797_',
  '_20798_',
  '_20799_',
  '_20800_',
  '_20801_',
  '_20802_',
  '_20803_',
  '_20804_',
  '_20806_',
  '_20807_',
  '_20808_',
  '_20809_',
  '_20810_',
  '_20811_',
  '_20812_',
  '_20813_',
  '_20814_',
  '_20815_',
  '_20816_',
  '_20817_',
  '_20818_',
  '_20819_',
  '_20820_',
  '_20821_',
  '_20822_',
  '_20823_',
  '_20825_',
  '_20826_',
  '_20827_',
  '_20828_',
  '_20829_',
  '_20830_',
  '_20831_',
  '_20832_',
  '_20833_',
  '_20836_',
  '_20838_',
  '_20839_',
  '_20840_',
  '_20841_',
  '_20842_',
  '_20844_',
  '_20845_',
  '_20846_',
  '_20847_',
  '_20848_',
  '_20849_',
  '_20850_',
  '_20851_',
  '_20853_',
  '_20854_',
  '_20855_',
  '_20856_',
  '_20857_',
  '_20858_',
  '_20859_',
  '_20860_',
  '_20861_',
  '_20862_',
  '_20863_',
  '_20864_',
  '_20865_',
  '_20866_',
  '_20867_',
  '_20868_',
  '_20869_',
  '_20870_',
  '_20875_',
  '_20876_',
  '_20877_',
  '_20878_',
  '_20879_',
  '_20880_',
  '_20881_',
  '_20882_',
  '_20883_',
  '_20884_',
  '_20885_',
  '_20886_',
  '_20887_',
  '_20890_',
  '_20891_',
  '_20892_',
  '_20893_',
  '_20894_',
  '_20895_',
  '_20896_',
  '_20897_',
  '_20898_',
  '_20899_',
  '_20900_',
  '_20901_',
  '_20902_',
  '_20903_',
  '_20904_',
  '_20905_',
  '_20906_',
  '_20908_',
  '_20909_',
  '_20910_',
  '_20911_',
  '_20912_',
  '_20913_',
  '_20914_',
  '_20915_',
  '_20916_',
  '_20917_',
  '_20918_',
  '_20919_',
  '_20920_',
  '_20921_',
  '_20922_',
  '_20923_',
  '_20924_',
  '_20925_',
  '_20926_',
  '_20927_',
  '_20928_',
  '_20929_',
  '_20930_',
  '_20931_',
  '_20932_',
  '_20933_',
  '_20934_',
  '_20935_',
  '_20936_',
  '_20937_',
  '_20938_',
  '_20939_',
  '_20940_',
  '_20941_',
  '_20942_',
  '_20943_',
  '_20944_',
  '_20945_',
  '_20946_',
  '_20947_',
  '_20948_',
  '_20949_',
  '_20950_',
  '_20951_',
  '_20952_',
  '_20953_',
  '_20954_',
  '_20955_',
  '_20956_',
  '_20957_',
  '_20958_',
  '_20960_',
  '_20961_',
  '_20962_',
  '_20963_',
  '_20964_',
  '_20965_',
  '_20966_',
  '_20967_',
  '_20968_',
  '_20969_',
  '_20970_',
  '_20971_',
  '_20972_',
  '_20973_',
  '_20974_',
  '_20975_',
  '_20976_',
  '_20977_',
  '_20978_',
  '_20979_',
  '_20980_',
  '_20981_',
  '_20982_',
  '_20983_',
  '_20984_',
  '_20985_',
  '_20986_',
  '_20987_',
  '_20988_',
  '_20989_',
  '_20990_',
  '_20991_',
  '_20992_',
  '_20993_',
  '_20994_',
  '_20995_',
  '_20996_',
  '_20997_',
  '_20998_',
  '_20999_',
  '_21000_',
  '_21001_',
  '_21002_',
  '_21003_',
  '_21004_',
  '_21005_',
  '_21006_',
  '_21007_',
  '_21008_',
  '_21009_',
  '_21010_',
  '_21011_',
  '_21012_',
  '_21013_',
  '_21014_',
  '_21015_',
  '_21016_',
  '_21017_',
  '_21018_',
  '_21019_',
  '_21020_',
  '_21021_',
  '_21022_',
  '_21023_',
  '_21024_',
  '_21025_',
  '_21026_',
  '_21027_',
  '_21028_',
  '_21029_',
  '_21030_',
  '_21031_',
  '_21032_',
  '_21033_',
  '_21034_',
  '_21035_',
  '_21036_',
  '_21037_',
  '_21038_',
  '_21039_',
  '_21040_',
  '_21041_',
  '_21042_',
  '_21043_',
  '_21044_',
  '_21045_',
  '_21046_',
  '_21047_',
  '_21048_',
  '_21049_',
  '_21050_',
  '_21051_',
  '_21052_',
  '_21053_',
  '_21054_',
  '_21055_',
  '_21056_',
  '_21057_',
  '_21058_',
  '_21059_',
  '_21060_',
  '_21061_',
  '_21062_',
  '_21063_',
  '_21064_',
  '_21065_',
  '_21066_',
  '_21067_',
  '_21068_',
  '_21069_',
  '_21070_',
  '_21071_',
  '_21072_',
  '_21073_',
  '_21074_',
  '_21075_',
  '_21076_',
  '_21077_',
  '_21078_',
  '_21079_',
  '_21080_',
  '_21081_',
  '_21082_',
  '_21083_',
  '_21084_',
  '_21085_',
  '_21086_',
  '_21087_',
  '_21088_',
  '_21089_',
  '_21090_',
  '_21091_',
  '_21092_',
  '_21093_',
  '_21094_',
  '_21095_',
  '_21096_',
  '_21097_',
  '_21098_',
  '_21099_',
  '_21100_',
  '_21101_',
  '_21102_',
  '_21103_',
  '_21104_',
  '_21105_',
  '_21106_',
  '_21108_',
  '_21109_',
  '_21110_',
  '_21111_',
  '_21112_',
  '_21113_',
  '_21114_',
  '_21116_',
  '_21117_',
  '_21118_',
  '_21119_',
  '_21120_',
  '_21121_',
  '_21122_',
  '_21123_',
  '_21124_',
  '_21125_',
  '_21126_',
  '_21127_',
  '_21128_',
  '_21129_',
  '_21130_',
  '_21131_',
  '_21132_',
  '_21133_',
  '_21134_',
  '_21135_',
  '_21136_',
  '_21137_',
  '_21138_',
  '_21139_',
  '_21140_',
  '_21141_',
  '_21142_',
  '_21143_',
  '_21144_',
  '_21145_',
  '_21146_',
  '_21147_',
  '_21148_',
  '_21149_',
  '_21150_',
  '_21151_',
  '_21152_',
  '_21153_',
  '_21154_',
  '_21155_',
  '_21156_',
  '_21157_',
  '_21158_',
  '_21159_',
  '_21160_',
  '_21161_',
  '_21162_',
  '_21163_',
  '_21164_',
  '_21165_',
  '_21166_',
  '_21167_',
  '_21168_',
  '_21169_',
  '_21170_',
  '_21171_',
  '_21172_',
  '_21173_',
  '_21174_',
  '_21175_',
  '_21176_',
  '_21177_',
  '_21178_',
  '_21179_',
  '_21181_',
  '_21182_',
  '_21183_',
  '_21184_',
  '_21185_',
  '_21186_',
  '_21187_',
  '_21188_',
  '_21189_',
  '_21192_',
  '_21193_',
  '_21194_',
  '_21195_',
  '_21196_',
  '_21197_',
  '_21198_',
  '_21199_',
  '_21200_',
  '_21201_',
  '_21202_',
  '_21203_',
  '_21204_',
  '_21205_',
  '_21206_',
  '_21349_',
  '_21350_',
  '_21351_',
  '_21352_',
  '_21353_',
  '_21354_',
  '_21355_',
  '_21357_',
  '_21358_',
  '_21359_',
  '_21360_',
  '_21361_',
  '_21362_',
  '_21363_',
  '_21364_',
  '_21365_',
  '_21366_',
  '_21367_',
  '_21368_',
  '_21369_',
  '_21370_',
  '_21371_',
  '_21372_',
  '_21373_',
  '_21375_',
  '_21376_',
  '_21377_',
  '_21378_',
  '_21379_',
  '_21380_',
  '_21381_',
  '_21382_',
  '_21383_',
  '_21384_',
  '_21385_',
  '_21386_',
  '_21387_',
  '_21388_',
  '_21389_',
  '_21390_',
  '_21391_',
  '_21392_',
  '_21393_',
  '_21394_',
  '_21395_',
  '_21396_',
  '_21397_',
  '_21398_',
  '_21399_',
  '_21400_',
  '_21402_',
  '_21403_',
  '_21404_',
  '_21406_',
  '_21407_',
  '_21408_',
  '_21409_',
  '_21410_',
  '_21411_',
  '_21412_',
  '_21413_',
  '_21414_',
  '_21415_',
  '_21416_',
  '_21417_',
  '_21418_',
  '_21419_',
  '_21420_',
  '_21421_',
  '_21422_',
  '_21423_',
  '_21424_',
  '_21425_',
  '_21426_',
  '_21427_',
  '_21428_',
  '_21429_',
  '_21430_',
  '_21431_',
  '_21432_',
  '_21433_',
  '_21434_',
  '_21435_',
  '_21436_',
  '_21437_',
  '_21438_',
  '_21439_',
  '_21440_',
  '_21441_',
  '_21442_',
  '_21443_',
  '_21444_',
  '_21445_',
  '_21446_',
  '_21447_',
  '_21448_',
  '_21449_',
  '_21450_',
  '_21451_',
  '_21452_',
  '_21453_',
  '_21454_',
  '_21455_',
  '_21456_',
  '_21457_',
  '_21458_',
  '_21459_',
  '_21460_',
  '_21461_',
  '_21462_',
  '_21463_',
  '_21464_',
  '_21465_',
  '_21466_',
  '_21467_',
  '_21468_',
  '_21469_',
  '_21470_',
  '_21471_',
  '_21472_',
  '_21473_',
  '_21474_',
  '_21475_',
  '_21476_',
  '_21477_',
  '_21479_',
  '_21480_',
  '_21481_',
  '_21483_',
  '_21485_',
  '_21486_',
  '_21487_',
  '_21488_',
  '_21490_',
  '_21491_',
  '_21492_',
  '_21493_',
  '_21494_',
  '_21495_',
  '_21496_',
  '_21497_',
  '_21498_',
  '_21499_',
  '_21500_',
  '_21501_',
  '_21502_',
  '_21503_',
  '_21504_',
  '_21505_',
  '_21506_',
  '_21507_',
  '_21510_',
  '_21511_',
  '_21512_',
  '_21513_',
  '_21514_',
  '_21515_',
  '_21516_',
  '_21517_',
  '_21518_',
  '_21519_',
  '_21520_',
  '_21521_',
  '_21522_',
  '_21523_',
  '_21524_',
  '_21525_',
  '_21526_',
  '_21527_',
  '_21528_',
  '_21529_',
  '_21530_',
  '_21531_',
  '_21532_',
  '_21533_',
  '_21534_',
  '_21535_',
  '_21536_',
  '_21537_',
  '_21538_',
  '_21539_',
  '_21540_',
  '_21541_',
  '_21542_',
  '_21543_',
  '_21544_',
  '_21545_',
  '_21546_',
  '_21547_',
  '_21548_',
  '_21549_',
  '_21550_',
  '_21551_',
  '_21552_',
  '_21553_',
  '_21554_',
  '_21555_',
  '_21556_',
  '_21557_',
  '_21558_',
  '_21559_',
  '_21560_',
  '_21561_',
  '_21562_',
  '_21563_',
  '_21564_',
  '_21565_',
  '_21566_',
  '_21567_',
  '_21569_',
  '_21570_',
  '_21571_',
  '_21572_',
  '_21573_',
  '_21574_',
  '_21575_',
  '_21576_',
  '_21577_',
  '_21578_',
  '_21579_',
  '_21580_',
  '_21581_',
  '_21582_',
  '_21583_',
  '_21584_',
  '_21585_',
  '_21586_',
  '_21587_',
  '_21588_',
  '_21589_',
  '_21590_',
  '_21591_',
  '_21592_',
  '_21593_',
  '_21594_',
  '_21595_',
  '_21596_',
  '_21597_',
  '_21598_',
  '_21599_',
  '_21600_',
  '_21601_',
  '_21602_',
  '_21603_',
  '_21604_',
  '_21605_',
  '_21606_',
  '_21607_',
  '_21608_',
  '_21609_',
  '_21610_',
  '_21611_',
  '_21612_',
  '_21613_',
  '_21614_',
  '_21615_',
  '_21616_',
  '_21618_',
  '_21619_',
  '_21620_',
  '_21621_',
  '_21622_',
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
  '_21637_',
  '_21638_',
  '_21639_',
  '_21640_',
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
  '_21655_',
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
  '_21679_',
  '_21680_',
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
  '_21706_',
  '_21707_',
  '_21708_',
  '_21709_',
  '_21710_',
  '_21711_',
  '_21712_',
  '_21713_',
  '_21714_',
  '_21715_',
  '_21716_',
  '_21718_',
  '_21719_',
  '_21720_',
  '_21721_',
  '_21722_',
  '_21723_',
  '_21724_',
  '_21725_',
  '_21726_',
  '_21727_',
  '_21728_',
  '_21729_',
  '_21730_',
  '_21731_',
  '_21732_',
  '_21733_',
  '_21734_',
  '_21735_',
  '_21736_',
  '_21738_',
  '_21739_',
  '_21740_',
  '_21741_',
  '_21742_',
  '_21743_',
  '_21744_',
  '_21745_',
  '_21746_',
  '_21747_',
  '_21748_',
  '_21749_',
  '_21750_',
  '_21751_',
  '_21752_',
  '_21753_',
  '_21754_',
  '_21755_',
  '_21756_',
  '_21757_',
  '_21758_',
  '_21759_',
  '_21760_',
  '_21761_',
  '_21762_',
  '_21763_',
  '_21764_',
  '_21765_',
  '_21766_',
  '_21767_',
  '_21768_',
  '_21769_',
  '_21770_',
  '_21771_',
  '_21772_',
  '_21773_',
  '_21774_',
  '_21775_',
  '_21776_',
  '_21777_',
  '_21778_',
  '_21779_',
  '_21780_',
  '_21781_',
  '_21782_',
  '_21783_',
  '_21784_',
  '_21785_',
  '_21786_',
  '_21787_',
  '_21788_',
  '_21789_',
  '_21790_',
  '_21791_',
  '_21792_',
  '_21793_',
  '_21794_',
  '_21795_',
  '_21796_',
  '_21797_',
  '_21798_',
  '_21799_',
  '_21800_',
  '_21801_',
  '_21802_',
  '_21803_',
  '_21804_',
  '_21805_',
  '_21806_',
  '_21807_',
  '_21808_',
  '_21809_',
  '_21810_',
  '_21811_',
  '_21812_',
  '_21813_',
  '_21814_',
  '_21815_',
  '_21816_',
  '_21817_',
  '_21818_',
  '_21819_',
  '_21820_',
  '_21821_',
  '_21822_',
  '_21823_',
  '_21824_',
  '_21825_',
  '_21826_',
  '_21827_',
  '_21828_',
  '_21829_',
  '_21830_',
  '_21831_',
  '_21832_',
  '_21833_',
  '_21834_',
  '_21835_',
  '_21836_',
  '_21837_',
  '_21838_',
  '_21839_',
  '_21840_',
  '_21841_',
  '_21842_',
  '_21843_',
  '_21844_',
  '_21845_',
  '_21846_',
  '_21847_',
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
  '_21866_',
  '_21867_',
  '_21868_',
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
  '_21880_',
  '_21881_',
  '_21882_',
  '_21883_',
  '_21884_',
  '_21885_',
  '_21886_',
  '_21887_',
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
  '_21977_',
  '_21978_',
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
  '_21997_',
  '_21998_',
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
  'fanout4515',
  'fanout4570',
  'fanout4593',
  'fanout4608',
  'fanout4647',
  'fanout6093',
  'fanout6099',
  'rebuffer1826',
  'rebuffer1827',
  'rebuffer1828',
  'rebuffer1830',
  'rebuffer1832',
  'rebuffer1834',
  'rebuffer1836',
  'rebuffer1837',
  'rebuffer1838',
  'rebuffer1839',
  'rebuffer1842',
  'rebuffer1843',
  'rebuffer1844',
  'rebuffer1846',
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
  'rebuffer1862',
  'rebuffer1864',
  'rebuffer1867',
  'rebuffer1868',
  'rebuffer1869',
  'rebuffer1870',
  'rebuffer1871',
  'rebuffer1872',
  'rebuffer1873',
  'rebuffer1874',
  'rebuffer1875',
  'rebuffer1876',
  'rebuffer1877',
  'rebuffer1878',
  'rebuffer1879',
  'rebuffer1880',
  'rebuffer1881',
  'rebuffer1882',
  'rebuffer2209',
  'rebuffer2300',
  'rebuffer2301',
  'rebuffer2319',
  'rebuffer2341',
  'rebuffer2342',
  'rebuffer2503',
  'rebuffer2504',
  'rebuffer2505',
  'rebuffer2506',
  'rebuffer2507',
  'rebuffer2635',
  'rebuffer2636',
  'rebuffer2639',
  'rebuffer2642',
  'rebuffer3218',
  'rebuffer3219',
  'rebuffer3223',
  'rebuffer3224',
  'rebuffer3225',
  'rebuffer3226',
  'rebuffer3227',
  'rebuffer3228',
  'rebuffer3229',
  'rebuffer3230',
  'rebuffer3231',
  'rebuffer3232',
  'rebuffer3233',
  'rebuffer3234',
  'rebuffer3235',
  'rebuffer3236',
  'rebuffer3237',
  'rebuffer3238',
  'rebuffer3277',
  'rebuffer3278',
  'rebuffer3283',
  'rebuffer3543',
  'rebuffer3618',
  'rebuffer3640',
  'rebuffer3645',
  'rebuffer3648',
  'rebuffer3783',
  'rebuffer3836',
  'rebuffer3951',
  'rebuffer4196',
  'rebuffer4239',
  'rebuffer4240',
  'rebuffer4291',
  'rebuffer4664',
  'rebuffer4714',
  'rebuffer4737',
  'rebuffer4738',
  'rebuffer4739',
  'rebuffer4740',
  'rebuffer4741',
  'rebuffer4742',
  'rebuffer4743',
  'rebuffer4744',
  'rebuffer4826',
  'rebuffer4869',
  'rebuffer4976',
  'rebuffer5004',
  'rebuffer5012',
  'rebuffer5029',
  'remap5082',
  'remap5083',
  'remap5084',
  'remap5085',
  'remap5099',
  'remap5100',
  'remap5131',
  'remap5132',
  'remap5133',
  'remap5184',
  'remap5185',
  'remap5331',
  'remap5332',
  'remap5333',
  'remap5334',
  'remap5366',
  'remap5367',
  'remap5383',
  'remap5394',
  'remap5395',
  'remap5396',
  'remap5397',
  'remap5398',
  'remap5469',
  'remap5470',
  'remap5471',
  'remap5472',
]
