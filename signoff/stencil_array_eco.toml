include = "signoff/stencil_array.limits.toml"
name = "stencil_array-eco"
design = "eco/design.json"
patience = 3

[vars]
run = "stencil_array_eco"
stage = "8_3_eco_final"

# The patched RTL synthesized: the reference of the equivalence check after the functional change
[files]
synth = "build/$run/1_synth.v"
def = "build/$run/$stage.def"
gds = "build/$run/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/stencil_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stencil_array.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["m0_axis_tdata[12]", "m0_axis_tdata[13]", "m0_axis_tdata[14]", "m0_axis_tdata[15]", "m0_axis_tuser[1]",
         "m1_axis_tdata[12]", "m1_axis_tdata[13]", "m1_axis_tdata[14]", "m1_axis_tdata[15]", "m1_axis_tuser[1]"]
reason = "the interface specification holds bits 15:12 of TDATA and bit 1 of TUSER at zero on every output beat"

# The release 1.0 final layout is the ECO's start. The ECO replaces the fan-in cones of the
# registers that magnitude mode changes. The old cone cells are removed, and only they are
# listed below. Fill is not counted.
[frozen]
start = "build/stencil_array/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the signed-off release 1.0 layout; its removed cells are the old cones of the changed registers"
# Old cone cells that the ECO removes, written by scripts/eco_except.py from the ECO's run
except = [
    "_080743_", "_083943_", "_083944_", "_083945_", "_083946_", "_083947_",
    "_083948_", "_083963_", "_083983_", "_083995_", "_084025_", "_084028_",
    "_084031_", "_084757_", "_084758_", "_084759_", "_084760_", "_085150_",
    "_085151_", "_085152_", "_085153_", "_085154_", "_085155_", "_085156_",
    "_085157_", "_085158_", "_085159_", "_085162_", "_085192_", "_085195_",
    "_085197_", "_106240_", "_111220_", "_111222_", "_111223_", "_111224_",
    "_111257_", "_111258_", "_111727_", "_111728_", "_111729_", "_111730_",
    "_111731_", "_111732_", "_111733_", "_111734_", "_111735_", "_111736_",
    "_111737_", "_111738_", "_111739_", "_111740_", "_111741_", "_111742_",
    "_111743_", "_111744_", "_111746_", "_111747_", "_111748_", "_111749_",
    "_111763_", "_111764_", "_111767_", "_111768_", "_111770_", "_111772_",
    "_111774_", "_111775_", "_111777_", "_111778_", "_111779_", "_111780_",
    "_111783_", "_111784_", "_111785_", "_111786_", "_111787_", "_111788_",
    "_111789_", "_111790_", "_111791_", "_111793_", "_111794_", "_111795_",
    "_111796_", "_111797_", "_111798_", "_111799_", "_111800_", "_111802_",
    "_111803_", "_111804_", "_111808_", "_111809_", "_111812_", "_111816_",
    "_111817_", "_111820_", "_111821_", "_111822_", "_111827_", "_111828_",
    "_111830_", "_111831_", "_111835_", "_111838_", "_111840_", "_111843_",
    "_111844_", "_111847_", "_111848_", "_111849_", "_111850_", "_111867_",
    "_111869_", "_111870_", "_111883_", "_111884_", "_111885_", "_111886_",
    "_111887_", "_111888_", "_111889_", "_111890_", "_111891_", "_111892_",
    "_111893_", "_111895_", "_111896_", "_111897_", "_111898_", "_111899_",
    "_111900_", "_111901_", "_111902_", "_111903_", "_111904_", "_111905_",
    "_111907_", "_111908_", "_111909_", "_111910_", "_111911_", "_111912_",
    "_111914_", "_111915_", "_111916_", "_111917_", "_111918_", "_111919_",
    "_111920_", "_111921_", "_111922_", "_111923_", "_111925_", "_111926_",
    "_111927_", "_111928_", "_111929_", "_111932_", "_111933_", "_111934_",
    "_111935_", "_111936_", "_111937_", "_111938_", "_111939_", "_111940_",
    "_111941_", "_111942_", "_111943_", "_111946_", "_111947_", "_111948_",
    "_111949_", "_111951_", "_111952_", "_111953_", "_111955_", "_111956_",
    "_111957_", "_111958_", "_111960_", "_111961_", "_111962_", "_111967_",
    "_111968_", "_111969_", "_111970_", "_111971_", "_111972_", "_111973_",
    "_111974_", "_111993_", "_111996_", "_111997_", "_112038_", "_112039_",
    "_112053_", "_112195_", "_112196_", "_112262_", "_112263_", "_115650_",
    "_115652_", "_115653_", "_115861_", "_115862_", "_115864_", "_115877_",
    "_115878_", "_116142_", "_116143_", "_116144_", "_116623_", "_117294_",
    "_118911_", "_118912_", "_118913_", "_118914_", "_118915_", "_118916_",
    "_118917_", "_118918_", "_118919_", "_118920_", "_120057_", "_120059_",
    "_120060_", "_120061_", "_120062_", "_120063_", "_120064_", "_120065_",
    "_120066_", "_120067_", "_120068_", "_120069_", "_120070_", "_120071_",
    "_120072_", "_120073_", "_120074_", "_120075_", "_120076_", "_120077_",
    "_120078_", "_120079_", "_120080_", "_120081_", "_120082_", "_120083_",
    "_120084_", "_120085_", "_120086_", "_120087_", "_120088_", "_120089_",
    "_120090_", "_120091_", "_120092_", "_120093_", "_120094_", "_120095_",
    "_120096_", "_120097_", "_120099_", "_120100_", "_120101_", "_120110_",
    "_120111_", "_120112_", "_120113_", "_120114_", "_120116_", "_120120_",
    "_120121_", "_120122_", "_120123_", "_120124_", "_120125_", "_120126_",
    "_120156_", "_120157_", "_120158_", "_120159_", "_120161_", "_120163_",
    "_120164_", "_120166_", "_120167_", "_120168_", "_120169_", "_120170_",
    "_120174_", "_120175_", "_120177_", "_120178_", "_120179_", "_120180_",
    "_120181_", "_120182_", "_120183_", "_120184_", "_120185_", "_120186_",
    "_120187_", "_120190_", "_120191_", "_120192_", "_120193_", "_120194_",
    "_120196_", "_120197_", "_120198_", "_120199_", "_120201_", "_120235_",
    "_120238_", "_120239_", "_120240_", "_120241_", "_120242_", "_120243_",
    "_120244_", "_120245_", "_120246_", "_120247_", "_120248_", "_120249_",
    "_120251_", "_120252_", "_120253_", "_120255_", "_120257_", "_120258_",
    "_120259_", "_120260_", "_120261_", "_120263_", "_120264_", "_120266_",
    "_120269_", "_120270_", "_120271_", "_120272_", "_120275_", "_120279_",
    "_120281_", "_120283_", "_120286_", "_120287_", "_120290_", "_120291_",
    "_120292_", "_120296_", "_120297_", "_120298_", "_120299_", "_120301_",
    "_120302_", "_120305_", "_120306_", "_120307_", "_120308_", "_120309_",
    "_120310_", "_120311_", "_120312_", "_120313_", "_120314_", "_120315_",
    "_120316_", "_120319_", "_120321_", "_120323_", "_120324_", "_120325_",
    "_120326_", "_120327_", "_120329_", "_120330_", "_120333_", "_120334_",
    "_120335_", "_120336_", "_120337_", "_120338_", "_120339_", "_120340_",
    "_120341_", "_120342_", "_120343_", "_120344_", "_120345_", "_120347_",
    "_120349_", "_120351_", "_120352_", "_120353_", "_120354_", "_120357_",
    "_120358_", "_120359_", "_120360_", "_120361_", "_120362_", "_120364_",
    "_120366_", "_120367_", "_120368_", "_120369_", "_120370_", "_120380_",
    "_120432_", "_120606_", "_120628_", "_120808_", "_120809_", "_120826_",
    "_120933_", "_123482_", "_123484_", "_123704_", "_123731_", "_123814_",
    "_123815_", "_123825_", "_123922_", "_123923_", "_124213_", "_124945_",
    "_124958_", "_124972_", "_124973_", "_124974_", "_124982_", "_125022_",
    "_125023_", "_125060_", "_125061_", "_125062_", "_125063_", "_125064_",
    "_125065_", "_125067_", "_125068_", "_125069_", "_125070_", "_125071_",
    "_125074_", "_125077_", "_125078_", "_125079_", "_125080_", "_125081_",
    "_125091_", "_125093_", "_125094_", "_125096_", "_125097_", "_125098_",
    "_125099_", "_125100_", "_125102_", "_125104_", "_125105_", "_125106_",
    "_125110_", "_125112_", "_125113_", "_125114_", "_125115_", "_125116_",
    "_125117_", "_125146_", "_125147_", "_125148_", "_125149_", "_125153_",
    "_125155_", "_125156_", "_125158_", "_125187_", "_125188_", "_125189_",
    "_125190_", "_125191_", "_125192_", "_125194_", "_125195_", "_125196_",
    "_125197_", "_125198_", "_125199_", "_125200_", "_125203_", "_125204_",
    "_125205_", "_125206_", "_125207_", "_125209_", "_125210_", "_125212_",
    "_125216_", "_125218_", "_125219_", "_125220_", "_125221_", "_125227_",
    "_125228_", "_125229_", "_125230_", "_125231_", "_125232_", "_125233_",
    "_125234_", "_125235_", "_125238_", "_125242_", "_125243_", "_125246_",
    "_125247_", "_125248_", "_125249_", "_125250_", "_125251_", "_125252_",
    "_125253_", "_125254_", "_125259_", "_125260_", "_125261_", "_125262_",
    "_125263_", "_125264_", "_125268_", "_125269_", "_125270_", "_125271_",
    "_125272_", "_125273_", "_125276_", "_125277_", "_125278_", "_125280_",
    "_125281_", "_125285_", "_125286_", "_125287_", "_125288_", "_125289_",
    "_125290_", "_125291_", "_125292_", "_125293_", "_125295_", "_125298_",
    "_125299_", "_125301_", "_125302_", "_125303_", "_125305_", "_125306_",
    "_125307_", "_125308_", "_125311_", "_125312_", "_125313_", "_125314_",
    "_125315_", "_125316_", "_125317_", "_125337_", "_125338_", "_125339_",
    "_125340_", "_125341_", "_125392_", "_125540_", "_126044_", "_126052_",
    "_126473_", "_126479_", "_126540_", "_127267_", "_127274_", "_127277_",
    "_127471_", "_127882_", "_127954_", "_127955_", "_127968_", "_127991_",
    "_127992_", "_127993_", "_127994_", "_127995_", "_127996_", "_127997_",
    "_127998_", "_127999_", "_128000_", "_128001_", "_128002_", "_128003_",
    "_128004_", "_128005_", "_128006_", "_128007_", "_128008_", "_128009_",
    "_128010_", "_128011_", "_128012_", "_128015_", "_128016_", "_128017_",
    "_128018_", "_128019_", "_128020_", "_128021_", "_128022_", "_128023_",
    "_128024_", "_128025_", "_128028_", "_128029_", "_128030_", "_128031_",
    "_128032_", "_128033_", "_128034_", "_128037_", "_128038_", "_128039_",
    "_128040_", "_128041_", "_128042_", "_128044_", "_128045_", "_128046_",
    "_128049_", "_128060_", "_128064_", "_128068_", "_128069_", "_128077_",
    "_128078_", "_128079_", "_128080_", "_128081_", "_128082_", "_128089_",
    "_128090_", "_128091_", "_128092_", "_128094_", "_128097_", "_128098_",
    "_128099_", "_128104_", "_128105_", "_128107_", "_128108_", "_128109_",
    "_128110_", "_128111_", "_128113_", "_128114_", "_128115_", "_128116_",
    "_128117_", "_128118_", "_128119_", "_128120_", "_128121_", "_128122_",
    "_128123_", "_128190_", "_128311_", "_128313_", "_128343_", "_128346_",
    "_128349_", "_128350_", "_129116_", "_129827_", "_129844_", "_131117_",
    "_131334_", "_131357_", "_131972_", "_132236_", "_132237_", "_132308_",
    "_132309_", "_132310_", "_132329_", "_132367_", "_132389_", "_132390_",
    "_132391_", "_132392_", "_132393_", "_132394_", "_132395_", "_132396_",
    "_132397_", "_132400_", "_132401_", "_132406_", "_132407_", "_132408_",
    "_132409_", "_132412_", "_132413_", "_132414_", "_132416_", "_132417_",
    "_132418_", "_132419_", "_132420_", "_132422_", "_132423_", "_132424_",
    "_132425_", "_132427_", "_132433_", "_132434_", "_132436_", "_132437_",
    "_132440_", "_132441_", "_132443_", "_132444_", "_132446_", "_132447_",
    "_132448_", "_132449_", "_132450_", "_132451_", "_132452_", "_132453_",
    "_132454_", "_132455_", "_132456_", "_132457_", "_132458_", "_132460_",
    "_132462_", "_132463_", "_132464_", "_132466_", "_132468_", "_132469_",
    "_132470_", "_132471_", "_132473_", "_132475_", "_132476_", "_132482_",
    "_132483_", "_132484_", "_132485_", "_132492_", "_132494_", "_132495_",
    "_132496_", "_132507_", "_132508_", "_132509_", "_132510_", "_132511_",
    "_132512_", "_132513_", "_132514_", "_132515_", "_132516_", "_132517_",
    "_132518_", "_132519_", "_132570_", "_132629_", "_132631_", "_132632_",
    "_132633_", "_132675_", "_132676_", "_133122_", "_133124_", "_133128_",
    "_133148_", "_133246_", "_133265_", "_133267_", "_133975_", "_134366_",
    "_134494_", "_134495_", "_134496_", "_134515_", "_134516_", "_134528_",
    "_134529_", "_134536_", "_134537_", "_134538_", "_134539_", "_134540_",
    "_134541_", "_134542_", "_134544_", "_134545_", "_134546_", "_134547_",
    "_134548_", "_134549_", "_134551_", "_134558_", "_134559_", "_134560_",
    "_134561_", "_134562_", "_134563_", "_134564_", "_134565_", "_134566_",
    "_134567_", "_134569_", "_134572_", "_134573_", "_134574_", "_134580_",
    "_134581_", "_134582_", "_134583_", "_134585_", "_134586_", "_134590_",
    "_134592_", "_134593_", "_134670_", "_134671_", "_134759_", "_134824_",
    "_135232_", "_135233_", "_135235_", "_136217_", "_136485_", "_136486_",
    "_136487_", "_136495_", "_136496_", "_136499_", "_136506_", "_136524_",
    "_136530_", "_136531_", "_136532_", "_136538_", "_136539_", "_136540_",
    "_136541_", "_136542_", "_136543_", "_136546_", "_136547_", "_136550_",
    "_136555_", "_136556_", "_136557_", "_136559_", "_136563_", "_136564_",
    "_136566_", "_136567_", "_136568_", "_136569_", "_136570_", "_136571_",
    "_136584_", "_136599_", "_136600_", "_136601_", "_136602_", "_136614_",
    "_136622_", "_136623_", "_136630_", "_136631_", "_136798_", "_136799_",
    "_136826_", "_136827_", "_137173_", "_137174_", "_137175_", "_137176_",
    "_137191_", "_137192_", "_137195_", "_137196_", "_137198_", "_137199_",
    "_137200_", "_137201_", "_137202_", "_137203_", "_137204_", "_137206_",
    "_137207_", "_137208_", "_137211_", "_137213_", "_137214_", "_137216_",
    "_137217_", "_137218_", "_137219_", "_137220_", "_137221_", "_137261_",
    "_137262_", "_137263_", "_137264_", "_137863_", "_137867_", "_137868_",
    "_137869_", "_137873_", "_137875_", "_137878_", "_137879_", "_137880_",
    "_137885_", "_137886_", "_137913_", "_137914_", "_137915_", "_137916_",
    "_137917_", "_137918_", "_137920_", "_137921_", "_137922_", "_137923_",
    "_137925_", "_137926_", "_137930_", "_137931_", "_137935_", "_137936_",
    "_137938_", "_137940_", "_137942_", "_137944_", "_137945_", "_137947_",
    "_137948_", "_137949_", "_137950_", "_137951_", "_137952_", "_137953_",
    "_137954_", "_137955_", "_137956_", "_137957_", "_137958_", "_137959_",
    "_137960_", "_137961_", "_137962_", "_137963_", "_137964_", "_137965_",
    "_137966_", "_137980_", "_137981_", "_137983_", "_137984_", "_137985_",
    "_137986_", "_137989_", "_137992_", "_137996_", "_137997_", "_138000_",
    "_138005_", "_138006_", "_138007_", "_138008_", "_138011_", "_138012_",
    "_138013_", "_138014_", "_138015_", "_138016_", "_138017_", "_138018_",
    "_138019_", "_138020_", "_138021_", "_138022_", "_138023_", "_138024_",
    "_138025_", "_138026_", "_138027_", "rebuffer1019", "rebuffer1121", "rebuffer1773",
    "rebuffer1788", "rebuffer1832", "rebuffer1863", "rebuffer1914", "rebuffer1959", "rebuffer2043",
    "rebuffer3316", "rebuffer3317", "rebuffer3318", "rebuffer3319", "rebuffer3426", "rebuffer3932",
    "rebuffer3934", "rebuffer3935", "rebuffer3936", "rebuffer3937", "rebuffer3938", "rebuffer3939",
    "rebuffer3942", "rebuffer3943", "rebuffer3951", "rebuffer4344", "rebuffer4409", "rebuffer4411",
    "rebuffer4413", "rebuffer4414", "rebuffer4452", "rebuffer4549", "rebuffer4939", "rebuffer567",
    "rebuffer579", "rebuffer589", "rebuffer651", "rebuffer652", "rebuffer656", "rebuffer666",
    "rebuffer7699", "rebuffer7700", "rebuffer7701", "rebuffer7703", "rebuffer7704", "rebuffer7714",
    "rebuffer7725", "rebuffer7726", "rebuffer7747", "rebuffer7759", "rebuffer7766", "rebuffer7767",
    "rebuffer7798", "rebuffer7810", "rebuffer7814", "rebuffer7836", "rebuffer7843", "rebuffer7844",
    "rebuffer7859", "rebuffer7864", "rebuffer7884", "rebuffer8931", "rebuffer9007", "rebuffer9086",
    "rebuffer980", "remap11516", "remap11525", "remap11526", "remap11566", "remap11590",
    "remap11627", "remap11648", "remap11649", "remap11652", "remap11653", "remap11663",
    "remap11686", "remap11687", "remap11688", "remap11689", "remap11690", "remap11691",
    "remap11800", "remap11804", "remap11805", "remap11808", "remap11809", "remap11899",
    "remap11900", "remap11901", "remap11902", "remap11903", "remap11904", "remap11905",
    "remap11906", "remap11907", "remap6122", "remap6123", "remap6132", "remap6133",
    "remap6134", "remap6135", "remap6136", "remap6137", "remap6138", "remap6139",
    "remap6141", "remap6142", "remap6150", "remap6154", "remap6155", "remap6156",
    "remap6159", "remap6162", "remap6163", "remap6164", "remap6165", "remap6166",
    "remap6167", "remap6168", "remap6169", "remap6170", "remap6175", "remap6176",
    "remap6177", "remap6178", "remap6179", "remap6181", "remap6186", "remap6188",
    "remap6192", "remap6193", "remap6196", "remap6197", "remap6198", "remap6199",
    "remap6202", "remap6204", "remap6207", "remap6209", "remap6210", "remap6211",
    "remap6218", "remap6219", "remap6221", "remap6225", "remap6236", "remap6237",
    "remap6238", "remap6239", "remap6242", "remap6246", "remap6247", "remap6250",
    "remap6251", "remap6252", "remap6259", "remap6260", "remap6261", "remap6262",
    "remap6263", "remap6267", "remap6268", "remap6269", "remap6270", "remap6272",
    "remap6273", "remap6274", "remap6279", "remap6280", "remap6281", "remap6282",
    "remap6283", "remap6284", "remap6285", "remap6291", "remap6292", "remap6293",
    "remap6300", "remap6301", "remap6303", "remap6304", "remap6305", "remap6316",
    "remap6320", "remap6321", "remap6322", "remap6323", "remap6324", "remap6325",
    "remap6326", "remap6330", "remap6331", "remap6332", "remap6333", "remap6334",
    "remap6335", "remap6336", "remap6337", "remap6338", "remap6339", "remap6340",
    "remap6341", "remap6348", "remap6354", "remap6355", "remap6356", "remap6357",
    "remap6358", "remap6360", "remap6361", "remap6364", "remap6366", "remap6367",
    "remap6373", "remap6377", "remap6378", "remap6379", "remap6395", "remap6397",
    "remap6401", "remap6402", "remap6403", "remap6407", "remap6409", "remap6410",
    "remap6415", "remap6424", "remap6426", "remap6427", "remap6441", "remap6448",
    "remap6449", "remap6450", "remap6458", "remap6462", "remap6464", "remap6467",
    "remap6468", "remap6472", "remap6474", "remap6475", "remap6486", "remap6488",
    "remap6497", "remap6498", "remap6502", "remap6503", "remap6507", "remap6509",
    "remap6510", "remap6512", "remap6513", "remap6514", "remap6517", "remap6519",
    "remap6523", "remap6525", "remap6526", "remap6527", "remap6528", "remap6529",
    "remap6530", "remap7435", "remap7436", "remap7437", "remap7439", "remap7442",
    "remap7445", "remap7446", "remap7447", "remap7448", "remap7453", "remap7456",
    "remap7461", "remap7462", "remap7468", "remap7469", "remap7470", "remap7471",
    "remap7472", "remap7476", "remap7477", "remap7478", "remap7479", "remap7480",
    "remap7483", "remap7484", "remap7485", "remap7491", "remap7492", "remap7493",
    "remap7494", "remap7495", "remap7497", "remap7498", "remap7499", "remap7500",
    "remap7501", "remap7502", "remap7503", "remap7504", "remap7508", "remap7509",
    "remap7511", "remap7512", "remap7517", "remap7518", "remap7519", "remap7520",
    "remap7521", "remap7522", "remap7524", "remap7525", "remap7526", "remap7527",
    "remap7528", "remap7529", "remap7530", "remap7531", "remap7536", "remap7537",
    "remap7538", "remap7539", "remap7541", "remap7542", "remap7549", "remap7550",
    "remap7551", "remap7552", "remap7553", "remap7556", "remap7557", "remap7561",
    "remap7562", "remap7563", "remap7564", "remap7571", "remap7578", "remap7586",
    "remap7587", "remap7593", "remap7599", "remap7984", "remap8022", "remap8032",
    "remap8033", "remap8034", "remap8042", "remap8043", "remap8044", "remap8045",
    "remap8046", "remap8047", "remap8064", "remap8065", "remap8066", "remap8069",
    "remap8070", "remap8076", "remap8077", "remap8079", "remap8080", "remap8115",
    "remap8116", "remap8125", "remap8126", "remap8127", "remap8128", "remap8129",
    "remap8130", "remap8132", "remap8135", "remap8136", "remap8137", "remap8138",
    "remap8139", "remap8140", "remap8141", "remap8142", "remap8143", "remap8144",
    "remap8150", "remap8153", "remap8154", "remap8161", "remap8162", "remap8163",
    "remap8164", "remap8165", "remap8166", "remap8167", "remap8171", "remap8172",
    "remap8176", "remap8177", "remap8183", "remap8184", "remap8185", "remap8189",
    "remap8190", "remap8191", "remap8192", "remap8193", "remap8194", "remap8195",
    "remap8207", "remap8208", "remap8210", "remap8211", "remap8212", "remap8215",
    "remap8216", "remap8217", "remap8218", "remap8219", "remap8220", "remap8221",
    "remap8222", "remap8223", "remap8224", "remap8225", "remap8226", "remap8227",
    "remap8228", "remap8284", "remap8313", "remap8316", "remap8317", "remap8318",
    "remap8319", "remap8321", "remap8322", "remap8323", "remap8324", "remap8326",
    "remap8327", "remap8331", "remap8332", "remap8333", "remap8334", "remap8335",
    "remap8336", "remap8337", "remap8338", "remap8339", "remap8340", "remap8342",
    "remap8343", "remap8345", "remap8346", "remap8347", "remap9160", "remap9220",
    "remap9256", "remap9279", "remap9502", "remap9503", "remap9589", "remap9603",
    "remap9604", "remap9639", "remap9655", "remap9658", "remap9659", "remap9715",
    "remap9716", "remap9726", "remap9738", "remap9774", "remap9775", "remap9826",
    "remap9827", "remap9828", "remap9840", "remap9841", "remap9845", "remap9846",
    "remap9847", "remap9865", "remap9866", "remap9867", "remap9868", "remap9869",
]

# Goals of the ECO. The plan builds 2,265 cone cells and 26 registers, and repair may add a
# quarter more. Its nets are the 2,319 it makes and the 473 start nets that its cones join,
# each of which repair may split once, and the nets of the removed cones.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 2900

[[goal]]
figure = "cells_removed"
max = 1494

[[goal]]
figure = "nets_rerouted"
max = 5600

[power]
mode = "func"
# Under [power]: points on the M9 straps below each 16 um bump opening,
# 50 um apart for each rail, power bumps centred at 31.440 15.720 and
# ground bumps half a pitch off in x and y. Written by scripts/power_sources.py from the DEF.
sources.VDD = [
    ["M9", 37.960, 9.720],
    ["M9", 37.960, 13.720],
    ["M9", 37.960, 17.720],
    ["M9", 37.960, 21.720],
    ["M9", 30.760, 9.720],
    ["M9", 30.760, 13.720],
    ["M9", 30.760, 17.720],
    ["M9", 30.760, 21.720],
    ["M9", 23.560, 9.720],
    ["M9", 23.560, 13.720],
    ["M9", 23.560, 17.720],
    ["M9", 23.560, 21.720],
    ["M9", 88.360, 9.720],
    ["M9", 88.360, 13.720],
    ["M9", 88.360, 17.720],
    ["M9", 88.360, 21.720],
    ["M9", 81.160, 9.720],
    ["M9", 81.160, 13.720],
    ["M9", 81.160, 17.720],
    ["M9", 81.160, 21.720],
    ["M9", 73.960, 9.720],
    ["M9", 73.960, 13.720],
    ["M9", 73.960, 17.720],
    ["M9", 73.960, 21.720],
    ["M9", 138.760, 9.720],
    ["M9", 138.760, 13.720],
    ["M9", 138.760, 17.720],
    ["M9", 138.760, 21.720],
    ["M9", 131.560, 9.720],
    ["M9", 131.560, 13.720],
    ["M9", 131.560, 17.720],
    ["M9", 131.560, 21.720],
    ["M9", 124.360, 9.720],
    ["M9", 124.360, 13.720],
    ["M9", 124.360, 17.720],
    ["M9", 124.360, 21.720],
    ["M9", 189.160, 9.720],
    ["M9", 189.160, 13.720],
    ["M9", 189.160, 17.720],
    ["M9", 189.160, 21.720],
    ["M9", 181.960, 9.720],
    ["M9", 181.960, 13.720],
    ["M9", 181.960, 17.720],
    ["M9", 181.960, 21.720],
    ["M9", 174.760, 9.720],
    ["M9", 174.760, 13.720],
    ["M9", 174.760, 17.720],
    ["M9", 174.760, 21.720],
    ["M9", 232.360, 9.720],
    ["M9", 232.360, 13.720],
    ["M9", 232.360, 17.720],
    ["M9", 232.360, 21.720],
    ["M9", 225.160, 9.720],
    ["M9", 225.160, 13.720],
    ["M9", 225.160, 17.720],
    ["M9", 225.160, 21.720],
    ["M9", 282.760, 9.720],
    ["M9", 282.760, 13.720],
    ["M9", 282.760, 17.720],
    ["M9", 282.760, 21.720],
    ["M9", 275.560, 9.720],
    ["M9", 275.560, 13.720],
    ["M9", 275.560, 17.720],
    ["M9", 275.560, 21.720],
    ["M9", 333.160, 9.720],
    ["M9", 333.160, 13.720],
    ["M9", 333.160, 17.720],
    ["M9", 333.160, 21.720],
    ["M9", 325.960, 9.720],
    ["M9", 325.960, 13.720],
    ["M9", 325.960, 17.720],
    ["M9", 325.960, 21.720],
    ["M9", 37.960, 59.720],
    ["M9", 37.960, 63.720],
    ["M9", 37.960, 67.720],
    ["M9", 37.960, 71.720],
    ["M9", 30.760, 59.720],
    ["M9", 30.760, 63.720],
    ["M9", 30.760, 67.720],
    ["M9", 30.760, 71.720],
    ["M9", 23.560, 59.720],
    ["M9", 23.560, 63.720],
    ["M9", 23.560, 67.720],
    ["M9", 23.560, 71.720],
    ["M9", 88.360, 59.720],
    ["M9", 88.360, 63.720],
    ["M9", 88.360, 67.720],
    ["M9", 88.360, 71.720],
    ["M9", 81.160, 59.720],
    ["M9", 81.160, 63.720],
    ["M9", 81.160, 67.720],
    ["M9", 81.160, 71.720],
    ["M9", 73.960, 59.720],
    ["M9", 73.960, 63.720],
    ["M9", 73.960, 67.720],
    ["M9", 73.960, 71.720],
    ["M9", 138.760, 59.720],
    ["M9", 138.760, 63.720],
    ["M9", 138.760, 67.720],
    ["M9", 138.760, 71.720],
    ["M9", 131.560, 59.720],
    ["M9", 131.560, 63.720],
    ["M9", 131.560, 67.720],
    ["M9", 131.560, 71.720],
    ["M9", 124.360, 59.720],
    ["M9", 124.360, 63.720],
    ["M9", 124.360, 67.720],
    ["M9", 124.360, 71.720],
    ["M9", 189.160, 59.720],
    ["M9", 189.160, 63.720],
    ["M9", 189.160, 67.720],
    ["M9", 189.160, 71.720],
    ["M9", 181.960, 59.720],
    ["M9", 181.960, 63.720],
    ["M9", 181.960, 67.720],
    ["M9", 181.960, 71.720],
    ["M9", 174.760, 59.720],
    ["M9", 174.760, 63.720],
    ["M9", 174.760, 67.720],
    ["M9", 174.760, 71.720],
    ["M9", 232.360, 59.720],
    ["M9", 232.360, 63.720],
    ["M9", 232.360, 67.720],
    ["M9", 232.360, 71.720],
    ["M9", 225.160, 59.720],
    ["M9", 225.160, 63.720],
    ["M9", 225.160, 67.720],
    ["M9", 225.160, 71.720],
    ["M9", 282.760, 59.720],
    ["M9", 282.760, 63.720],
    ["M9", 282.760, 67.720],
    ["M9", 282.760, 71.720],
    ["M9", 275.560, 59.720],
    ["M9", 275.560, 63.720],
    ["M9", 275.560, 67.720],
    ["M9", 275.560, 71.720],
    ["M9", 333.160, 59.720],
    ["M9", 333.160, 63.720],
    ["M9", 333.160, 67.720],
    ["M9", 333.160, 71.720],
    ["M9", 325.960, 59.720],
    ["M9", 325.960, 63.720],
    ["M9", 325.960, 67.720],
    ["M9", 325.960, 71.720],
    ["M9", 37.960, 109.720],
    ["M9", 37.960, 113.720],
    ["M9", 37.960, 117.720],
    ["M9", 37.960, 121.720],
    ["M9", 30.760, 109.720],
    ["M9", 30.760, 113.720],
    ["M9", 30.760, 117.720],
    ["M9", 30.760, 121.720],
    ["M9", 23.560, 109.720],
    ["M9", 23.560, 113.720],
    ["M9", 23.560, 117.720],
    ["M9", 23.560, 121.720],
    ["M9", 88.360, 109.720],
    ["M9", 88.360, 113.720],
    ["M9", 88.360, 117.720],
    ["M9", 88.360, 121.720],
    ["M9", 81.160, 109.720],
    ["M9", 81.160, 113.720],
    ["M9", 81.160, 117.720],
    ["M9", 81.160, 121.720],
    ["M9", 73.960, 109.720],
    ["M9", 73.960, 113.720],
    ["M9", 73.960, 117.720],
    ["M9", 73.960, 121.720],
    ["M9", 138.760, 109.720],
    ["M9", 138.760, 113.720],
    ["M9", 138.760, 117.720],
    ["M9", 138.760, 121.720],
    ["M9", 131.560, 109.720],
    ["M9", 131.560, 113.720],
    ["M9", 131.560, 117.720],
    ["M9", 131.560, 121.720],
    ["M9", 124.360, 109.720],
    ["M9", 124.360, 113.720],
    ["M9", 124.360, 117.720],
    ["M9", 124.360, 121.720],
    ["M9", 189.160, 109.720],
    ["M9", 189.160, 113.720],
    ["M9", 189.160, 117.720],
    ["M9", 189.160, 121.720],
    ["M9", 181.960, 109.720],
    ["M9", 181.960, 113.720],
    ["M9", 181.960, 117.720],
    ["M9", 181.960, 121.720],
    ["M9", 174.760, 109.720],
    ["M9", 174.760, 113.720],
    ["M9", 174.760, 117.720],
    ["M9", 174.760, 121.720],
    ["M9", 37.960, 159.720],
    ["M9", 37.960, 163.720],
    ["M9", 37.960, 167.720],
    ["M9", 37.960, 171.720],
    ["M9", 30.760, 159.720],
    ["M9", 30.760, 163.720],
    ["M9", 30.760, 167.720],
    ["M9", 30.760, 171.720],
    ["M9", 23.560, 159.720],
    ["M9", 23.560, 163.720],
    ["M9", 23.560, 167.720],
    ["M9", 23.560, 171.720],
    ["M9", 88.360, 159.720],
    ["M9", 88.360, 163.720],
    ["M9", 88.360, 167.720],
    ["M9", 88.360, 171.720],
    ["M9", 81.160, 159.720],
    ["M9", 81.160, 163.720],
    ["M9", 81.160, 167.720],
    ["M9", 81.160, 171.720],
    ["M9", 73.960, 159.720],
    ["M9", 73.960, 163.720],
    ["M9", 73.960, 167.720],
    ["M9", 73.960, 171.720],
    ["M9", 138.760, 159.720],
    ["M9", 138.760, 163.720],
    ["M9", 138.760, 167.720],
    ["M9", 138.760, 171.720],
    ["M9", 131.560, 159.720],
    ["M9", 131.560, 163.720],
    ["M9", 131.560, 167.720],
    ["M9", 131.560, 171.720],
    ["M9", 124.360, 159.720],
    ["M9", 124.360, 163.720],
    ["M9", 124.360, 167.720],
    ["M9", 124.360, 171.720],
    ["M9", 189.160, 159.720],
    ["M9", 189.160, 163.720],
    ["M9", 189.160, 167.720],
    ["M9", 189.160, 171.720],
    ["M9", 181.960, 159.720],
    ["M9", 181.960, 163.720],
    ["M9", 181.960, 167.720],
    ["M9", 181.960, 171.720],
    ["M9", 174.760, 159.720],
    ["M9", 174.760, 163.720],
    ["M9", 174.760, 167.720],
    ["M9", 174.760, 171.720],
]
sources.VSS = [
    ["M9", 58.100, 34.720],
    ["M9", 58.100, 38.720],
    ["M9", 58.100, 42.720],
    ["M9", 58.100, 46.720],
    ["M9", 50.900, 34.720],
    ["M9", 50.900, 38.720],
    ["M9", 50.900, 42.720],
    ["M9", 50.900, 46.720],
    ["M9", 108.500, 34.720],
    ["M9", 108.500, 38.720],
    ["M9", 108.500, 42.720],
    ["M9", 108.500, 46.720],
    ["M9", 101.300, 34.720],
    ["M9", 101.300, 38.720],
    ["M9", 101.300, 42.720],
    ["M9", 101.300, 46.720],
    ["M9", 158.900, 34.720],
    ["M9", 158.900, 38.720],
    ["M9", 158.900, 42.720],
    ["M9", 158.900, 46.720],
    ["M9", 151.700, 34.720],
    ["M9", 151.700, 38.720],
    ["M9", 151.700, 42.720],
    ["M9", 151.700, 46.720],
    ["M9", 209.300, 34.720],
    ["M9", 209.300, 38.720],
    ["M9", 209.300, 42.720],
    ["M9", 209.300, 46.720],
    ["M9", 202.100, 34.720],
    ["M9", 202.100, 38.720],
    ["M9", 202.100, 42.720],
    ["M9", 202.100, 46.720],
    ["M9", 259.700, 34.720],
    ["M9", 259.700, 38.720],
    ["M9", 259.700, 42.720],
    ["M9", 259.700, 46.720],
    ["M9", 252.500, 34.720],
    ["M9", 252.500, 38.720],
    ["M9", 252.500, 42.720],
    ["M9", 252.500, 46.720],
    ["M9", 310.100, 34.720],
    ["M9", 310.100, 38.720],
    ["M9", 310.100, 42.720],
    ["M9", 310.100, 46.720],
    ["M9", 302.900, 34.720],
    ["M9", 302.900, 38.720],
    ["M9", 302.900, 42.720],
    ["M9", 302.900, 46.720],
    ["M9", 58.100, 84.720],
    ["M9", 58.100, 88.720],
    ["M9", 58.100, 92.720],
    ["M9", 58.100, 96.720],
    ["M9", 50.900, 84.720],
    ["M9", 50.900, 88.720],
    ["M9", 50.900, 92.720],
    ["M9", 50.900, 96.720],
    ["M9", 108.500, 84.720],
    ["M9", 108.500, 88.720],
    ["M9", 108.500, 92.720],
    ["M9", 108.500, 96.720],
    ["M9", 101.300, 84.720],
    ["M9", 101.300, 88.720],
    ["M9", 101.300, 92.720],
    ["M9", 101.300, 96.720],
    ["M9", 158.900, 84.720],
    ["M9", 158.900, 88.720],
    ["M9", 158.900, 92.720],
    ["M9", 158.900, 96.720],
    ["M9", 151.700, 84.720],
    ["M9", 151.700, 88.720],
    ["M9", 151.700, 92.720],
    ["M9", 151.700, 96.720],
    ["M9", 209.300, 84.720],
    ["M9", 209.300, 88.720],
    ["M9", 209.300, 92.720],
    ["M9", 209.300, 96.720],
    ["M9", 202.100, 84.720],
    ["M9", 202.100, 88.720],
    ["M9", 202.100, 92.720],
    ["M9", 202.100, 96.720],
    ["M9", 259.700, 84.720],
    ["M9", 259.700, 88.720],
    ["M9", 259.700, 92.720],
    ["M9", 259.700, 96.720],
    ["M9", 252.500, 84.720],
    ["M9", 252.500, 88.720],
    ["M9", 252.500, 92.720],
    ["M9", 252.500, 96.720],
    ["M9", 310.100, 84.720],
    ["M9", 310.100, 88.720],
    ["M9", 310.100, 92.720],
    ["M9", 310.100, 96.720],
    ["M9", 302.900, 84.720],
    ["M9", 302.900, 88.720],
    ["M9", 302.900, 92.720],
    ["M9", 302.900, 96.720],
    ["M9", 58.100, 134.720],
    ["M9", 58.100, 138.720],
    ["M9", 58.100, 142.720],
    ["M9", 58.100, 146.720],
    ["M9", 50.900, 134.720],
    ["M9", 50.900, 138.720],
    ["M9", 50.900, 142.720],
    ["M9", 50.900, 146.720],
    ["M9", 108.500, 134.720],
    ["M9", 108.500, 138.720],
    ["M9", 108.500, 142.720],
    ["M9", 108.500, 146.720],
    ["M9", 101.300, 134.720],
    ["M9", 101.300, 138.720],
    ["M9", 101.300, 142.720],
    ["M9", 101.300, 146.720],
    ["M9", 158.900, 134.720],
    ["M9", 158.900, 138.720],
    ["M9", 158.900, 142.720],
    ["M9", 158.900, 146.720],
    ["M9", 151.700, 134.720],
    ["M9", 151.700, 138.720],
    ["M9", 151.700, 142.720],
    ["M9", 151.700, 146.720],
    ["M9", 209.300, 134.720],
    ["M9", 209.300, 138.720],
    ["M9", 209.300, 142.720],
    ["M9", 209.300, 146.720],
    ["M9", 202.100, 134.720],
    ["M9", 202.100, 138.720],
    ["M9", 202.100, 142.720],
    ["M9", 202.100, 146.720],
]
