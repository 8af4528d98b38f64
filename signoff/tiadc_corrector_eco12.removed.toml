# 1.1 cells that the core_clk-stop ECO removes, written by flow/eco.tcl
[frozen]
except = [
  # logic and hold buffers of the old fan-in cones, left without loads
  "_054079_",
  "_054080_",
  "_054081_",
  "_054082_",
  "_054234_",
  "_054235_",
  "_054236_",
  "_054279_",
  "_054280_",
  "_054281_",
  "_054397_",
  "_054398_",
  "_055392_",
  "_055393_",
  "_055394_",
  "_055395_",
  "_055396_",
  "_055397_",
  "_055398_",
  "_055399_",
  "_055400_",
  "_055401_",
  "_055483_",
  "_055486_",
  "_055487_",
  "_055488_",
  "_055489_",
  "_055499_",
  "_055500_",
  "_055666_",
  "_055667_",
  "_055668_",
  "_055669_",
  "_055670_",
  "_055671_",
  "_055672_",
  "_055673_",
  "_055674_",
  "_055675_",
  "_055676_",
  "_055677_",
  "_055678_",
  "_055679_",
  "_055680_",
  "_055681_",
  "_056130_",
  "_056131_",
  "_056136_",
  "_056137_",
  "_057728_",
  "_062197_",
  "_062198_",
  "_062200_",
  "_062201_",
  "_062202_",
  "_062203_",
  "_063823_",
  "_063834_",
  "_064216_",
  "_065063_",
  "_067017_",
  "_067018_",
  "_067019_",
  "_067474_",
  "_067475_",
  "_067537_",
  "_067541_",
  "_067587_",
  "_067588_",
  "_067594_",
  "_067967_",
  "_068567_",
  "_068604_",
  "_068606_",
  "_068662_",
  "_068666_",
  "_068671_",
  "_068672_",
  "_068678_",
  "_068684_",
  "_068685_",
  "_068687_",
  "_068698_",
  "_068699_",
  "_068700_",
  "_068701_",
  "_068702_",
  "_068703_",
  "_068704_",
  "_068705_",
  "_068779_",
  "_068793_",
  "_068794_",
  "_068795_",
  "_068814_",
  "_068815_",
  "_068816_",
  "_068817_",
  "_068818_",
  "_068819_",
  "_068820_",
  "_068827_",
  "_068880_",
  "_068882_",
  "_068980_",
  "_068981_",
  "_068982_",
  "_069013_",
  "_069019_",
  "_069020_",
  "_069021_",
  "_069023_",
  "_069028_",
  "_069034_",
  "_069039_",
  "_069040_",
  "_069042_",
  "_069045_",
  "_069057_",
  "_069720_",
  "_069721_",
  "_069722_",
  "_069723_",
  "_069724_",
  "_069725_",
  "_069726_",
  "_069729_",
  "_069971_",
  "_069974_",
  "_069977_",
  "_069978_",
  "_069979_",
  "_069980_",
  "_069981_",
  "_069982_",
  "_069985_",
  "_069986_",
  "_069988_",
  "_069989_",
  "_069990_",
  "_072842_",
  "_072904_",
  "_072905_",
  "_075460_",
  "_075461_",
  "_075462_",
  "_075463_",
  "_075464_",
  "_075465_",
  "_075466_",
  "_075467_",
  "_075468_",
  "_075469_",
  "_075470_",
  "_075471_",
  "_075472_",
  "_075473_",
  "_075617_",
  "_075618_",
  "_075619_",
  "_075620_",
  "_075621_",
  "_075622_",
  "_075623_",
  "_075919_",
  "_075920_",
  "_075969_",
  "_076357_",
  "_076439_",
  "_076503_",
  "_076504_",
  "_076505_",
  "_076507_",
  "_076508_",
  "_076520_",
  "_076521_",
  "_076525_",
  "_076526_",
  "_076527_",
  "_076553_",
  "_076556_",
  "_076557_",
  "_076565_",
  "_076566_",
  "_076575_",
  "_076578_",
  "_076582_",
  "_076619_",
  "_076620_",
  "_076666_",
  "_076667_",
  "_076679_",
  "_077288_",
  "_077289_",
  "_077294_",
  "_077295_",
  "_077367_",
  "_077368_",
  "_077369_",
  "_077473_",
  "_077516_",
  "_077520_",
  "_077540_",
  "_077543_",
  "_077544_",
  "_078993_",
  "_079037_",
  "_079171_",
  "_079172_",
  "_079180_",
  "_079195_",
  "_079196_",
  "_079197_",
  "_079198_",
  "_079199_",
  "_079200_",
  "_079201_",
  "_079202_",
  "_079203_",
  "_079204_",
  "_079205_",
  "_079206_",
  "_079207_",
  "_079212_",
  "_079214_",
  "_079215_",
  "_079232_",
  "_079743_",
  "_079746_",
  "_080448_",
  "_080449_",
  "_080450_",
  "_080451_",
  "_080452_",
  "_080453_",
  "_080454_",
  "_080455_",
  "_080456_",
  "_080457_",
  "_080458_",
  "_080459_",
  "_080460_",
  "_080461_",
  "_080462_",
  "_080463_",
  "_080464_",
  "_080465_",
  "_080466_",
  "_080467_",
  "_080468_",
  "_080469_",
  "_080470_",
  "_080471_",
  "_080472_",
  "_080473_",
  "_080474_",
  "_080475_",
  "_080476_",
  "_081634_",
  "_081662_",
  "_081663_",
  "_081696_",
  "_081738_",
  "_081739_",
  "_081755_",
  "_081756_",
  "_081942_",
  "_081943_",
  "_081953_",
  "_081971_",
  "_081972_",
  "_082120_",
  "_082121_",
  "_082122_",
  "_082123_",
  "_082124_",
  "_082125_",
  "_082126_",
  "_082130_",
  "_082149_",
  "_082150_",
  "_082156_",
  "_082157_",
  "_082159_",
  "_082164_",
  "_082198_",
  "_082199_",
  "_082200_",
  "_082201_",
  "_082202_",
  "_082203_",
  "_082204_",
  "_082967_",
  "_082968_",
  "_082971_",
  "_082972_",
  "_082973_",
  "_082974_",
  "_082975_",
  "_082976_",
  "_082977_",
  "_082978_",
  "_082979_",
  "_082980_",
  "_082981_",
  "_082982_",
  "_082983_",
  "_082986_",
  "_083698_",
  "_083699_",
  "_083700_",
  "_083701_",
  "_083702_",
  "_083703_",
  "_083704_",
  "_083705_",
  "_083706_",
  "_083707_",
  "_083708_",
  "_083709_",
  "_083710_",
  "_083711_",
  "_083712_",
  "_083713_",
  "_083943_",
  "_084892_",
  "_084893_",
  "_084894_",
  "_084895_",
  "_085188_",
  "_085189_",
  "_085190_",
  "_085191_",
  "_085192_",
  "_085193_",
  "_085194_",
  "_085195_",
  "_085196_",
  "_085197_",
  "_085217_",
  "_085231_",
  "_085233_",
  "_085234_",
  "_085235_",
  "_085236_",
  "_085237_",
  "_085238_",
  "_085239_",
  "_085240_",
  "_085241_",
  "_085242_",
  "_085243_",
  "_085244_",
  "_085245_",
  "_085246_",
  "_085247_",
  "_085248_",
  "_085249_",
  "_085250_",
  "_085251_",
  "_085252_",
  "_085253_",
  "_085254_",
  "_085255_",
  "_085256_",
  "_085257_",
  "_085258_",
  "_085259_",
  "_085260_",
  "_085261_",
  "_085262_",
  "_085263_",
  "_085264_",
  "_085265_",
  "_085266_",
  "_085267_",
  "_085268_",
  "_085269_",
  "_085270_",
  "_085271_",
  "_085272_",
  "_085273_",
  "_085274_",
  "_085275_",
  "_085276_",
  "_085277_",
  "_085278_",
  "_085279_",
  "_085280_",
  "_085281_",
  "_085282_",
  "_085283_",
  "_085284_",
  "_085285_",
  "_085286_",
  "_085287_",
  "_085288_",
  "_085289_",
  "_085290_",
  "_085291_",
  "_085308_",
  "_085309_",
  "_085353_",
  "_085354_",
  "_085644_",
  "_085645_",
  "_086140_",
  "_086141_",
  "_086142_",
  "_086143_",
  "_086144_",
  "_086145_",
  "_086146_",
  "_086180_",
  "_086181_",
  "_086312_",
  "_086314_",
  "_086315_",
  "_086316_",
  "_086317_",
  "_086318_",
  "_086319_",
  "_086320_",
  "_086321_",
  "_086322_",
  "_086323_",
  "_086556_",
  "_086557_",
  "_086558_",
  "_086559_",
  "_086560_",
  "_086561_",
  "_086563_",
  "_086564_",
  "hold4949",
  "hold4950",
  "hold4951",
  "hold4994",
  "hold4995",
  "hold5623",
  "hold5624",
  "hold5625",
  "hold5980",
  "hold5981",
  "hold5982",
  "hold5983",
  "hold6282",
  "hold6283",
  "hold6284",
  "hold6432",
  "hold6433",
  "hold8272",
  "hold8273",
  "hold8331",
  "hold8332",
  "hold8706",
  "rebuffer1285",
  "rebuffer1288",
  "rebuffer1853",
  "rebuffer1854",
  "rebuffer1855",
  "rebuffer1994",
  "rebuffer2145",
  "rebuffer2201",
  "rebuffer2202",
  "rebuffer2250",
  "rebuffer2285",
  "rebuffer2689",
  "rebuffer2690",
  "rebuffer2716",
  "rebuffer2717",
  "rebuffer2732",
  "rebuffer3370",
  "rebuffer3371",
  "rebuffer3417",
  "rebuffer3430",
  "rebuffer3431",
  "rebuffer3949",
  "rebuffer8270",
  "rebuffer8271",
  "remap4422",
  "remap4423",
  "remap8027",
  "remap8028",
]
