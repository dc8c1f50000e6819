include = "signoff/hau_bank.limits.toml"
name = "hau_bank-eco"
design = "eco/hau_bank.json"
# The constraint audits time each of the partition's 2,000 to 2,700 ports: the finish partition's
# had not finished after 60 minutes in its first whole run, at the default patience of 3.
patience = 8

[files]
synth = "build/hau_bank_eco/synth/synth.v"
def = "build/hau_bank_eco/final.def"
gds = "build/hau_bank_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hau_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hau_bank_shift.sdc"]

# Partition ports: 430 ps outside in func (230 ps in the neighbour, 200 ps of channel and skew)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan flops are swapped in and stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The finish partition's register file, for the bench, which runs the whole design
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# RELEASE 1.3 ECO
# The bank of release 1.2, routed, is the start; the ECO adds the new cones and takes out the old.
[frozen]
start = "build/hau_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# REMOVED CELLS (written by eco/frozen_except.py from the ECO's list of removed cells)
reason = "the old cones of the valid registers, which the ECO replaced and swept"
except = [
  "_054675_", "_055282_", "_085272_", "_085274_", "_085278_", "_085279_", "_085280_", "_085281_",
  "_085282_", "_085285_", "_085286_", "_085287_", "_085288_", "_085289_", "_085290_", "_085291_",
  "_085292_", "_085295_", "_085296_", "_085297_", "_085298_", "_085299_", "_085300_", "_085301_",
  "_085302_", "_085303_", "_085304_", "_085305_", "_085306_", "_085307_", "_085308_", "_085309_",
  "_085313_", "_085314_", "_085316_", "_085317_", "_085319_", "_085320_", "_085322_", "_085323_",
  "_085325_", "_085326_", "_085328_", "_085329_", "_085331_", "_085332_", "_085334_", "_085335_",
  "_085337_", "_085338_", "_085340_", "_085341_", "_085343_", "_085344_", "_085346_", "_085347_",
  "_085349_", "_085350_", "_085352_", "_085353_", "_085355_", "_085356_", "_085358_", "_085359_",
  "_085361_", "_085362_", "_085363_", "_085364_", "_085365_", "_085366_", "_085367_", "_085368_",
  "_085369_", "_085370_", "_085371_", "_085372_", "_085373_", "_085374_", "_085375_", "_085376_",
  "_085377_", "_085378_", "_085379_", "_085380_", "_085381_", "_085382_", "_085383_", "_085384_",
  "_085385_", "_085386_", "_085387_", "_085388_", "_085389_", "_085390_", "_085391_", "_085392_",
  "_085394_", "_085395_", "_085396_", "_085397_", "_085398_", "_085399_", "_085400_", "_085401_",
  "_085402_", "_085403_", "_085404_", "_085405_", "_085406_", "_085407_", "_085408_", "_085409_",
  "_085410_", "_085411_", "_085412_", "_085413_", "_085414_", "_085415_", "_085416_", "_085417_",
  "_085418_", "_085419_", "_085420_", "_085421_", "_085422_", "_085423_", "_085424_", "_085425_",
  "_085434_", "_085436_", "_085439_", "_085440_", "_085443_", "_085444_", "_085447_", "_085448_",
  "_085451_", "_085452_", "_085454_", "_085455_", "_085457_", "_085458_", "_085460_", "_085461_",
  "_085464_", "_085465_", "_085467_", "_085468_", "_085470_", "_085471_", "_085473_", "_085474_",
  "_085477_", "_085478_", "_085480_", "_085481_", "_085483_", "_085484_", "_085486_", "_085487_",
  "_085490_", "_085491_", "_085492_", "_085493_", "_085494_", "_085495_", "_085496_", "_085497_",
  "_085498_", "_085499_", "_085500_", "_085501_", "_085502_", "_085503_", "_085504_", "_085505_",
  "_085506_", "_085507_", "_085508_", "_085509_", "_085510_", "_085511_", "_085512_", "_085513_",
  "_085514_", "_085515_", "_085516_", "_085517_", "_085518_", "_085519_", "_085520_", "_085521_",
  "_085524_", "_085525_", "_085526_", "_085527_", "_085528_", "_085529_", "_085530_", "_085531_",
  "_085532_", "_085533_", "_085534_", "_085535_", "_085536_", "_085537_", "_085538_", "_085539_",
  "_085540_", "_085541_", "_085542_", "_085543_", "_085544_", "_085545_", "_085546_", "_085547_",
  "_085548_", "_085549_", "_085550_", "_085551_", "_085552_", "_085553_", "_085554_", "_085555_",
  "_085558_", "_085559_", "_085560_", "_085561_", "_085562_", "_085563_", "_085564_", "_085565_",
  "_085566_", "_085567_", "_085568_", "_085569_", "_085570_", "_085571_", "_085572_", "_085573_",
  "_085574_", "_085575_", "_085576_", "_085577_", "_085578_", "_085579_", "_085580_", "_085581_",
  "_085582_", "_085583_", "_085584_", "_085585_", "_085586_", "_085587_", "_085588_", "_085589_",
  "_085592_", "_085593_", "_085594_", "_085595_", "_085596_", "_085597_", "_085598_", "_085599_",
  "_085600_", "_085601_", "_085602_", "_085603_", "_085604_", "_085605_", "_085606_", "_085607_",
  "_085608_", "_085609_", "_085610_", "_085611_", "_085612_", "_085613_", "_085614_", "_085615_",
  "_085616_", "_085617_", "_085618_", "_085619_", "_085620_", "_085621_", "_085622_", "_085623_",
  "_085625_", "_085626_", "_085627_", "_085628_", "_085629_", "_085630_", "_085631_", "_085632_",
  "_085633_", "_085634_", "_085635_", "_085636_", "_085637_", "_085638_", "_085639_", "_085640_",
  "_085641_", "_085642_", "_085643_", "_085644_", "_085645_", "_085646_", "_085647_", "_085648_",
  "_085649_", "_085650_", "_085651_", "_085652_", "_085653_", "_085654_", "_085655_", "_085656_",
  "_085658_", "_085659_", "_085660_", "_085661_", "_085662_", "_085663_", "_085664_", "_085665_",
  "_085666_", "_085667_", "_085668_", "_085669_", "_085670_", "_085671_", "_085672_", "_085673_",
  "_085674_", "_085675_", "_085676_", "_085677_", "_085678_", "_085679_", "_085680_", "_085681_",
  "_085682_", "_085683_", "_085684_", "_085685_", "_085686_", "_085687_", "_085688_", "_085689_",
  "_085691_", "_085692_", "_085693_", "_085694_", "_085695_", "_085696_", "_085697_", "_085698_",
  "_085699_", "_085700_", "_085701_", "_085702_", "_085703_", "_085704_", "_085705_", "_085706_",
  "_085707_", "_085708_", "_085709_", "_085710_", "_085711_", "_085712_", "_085713_", "_085714_",
  "_085715_", "_085716_", "_085717_", "_085718_", "_085719_", "_085720_", "_085721_", "_085722_",
  "_085725_", "_085726_", "_085727_", "_085728_", "_085729_", "_085730_", "_085731_", "_085732_",
  "_085733_", "_085734_", "_085735_", "_085736_", "_085737_", "_085738_", "_085739_", "_085740_",
  "_085741_", "_085742_", "_085743_", "_085744_", "_085745_", "_085746_", "_085747_", "_085748_",
  "_085749_", "_085750_", "_085751_", "_085752_", "_085753_", "_085754_", "_085755_", "_085756_",
  "_085758_", "_085759_", "_085760_", "_085761_", "_085762_", "_085763_", "_085764_", "_085765_",
  "_085766_", "_085767_", "_085768_", "_085769_", "_085770_", "_085771_", "_085772_", "_085773_",
  "_085774_", "_085775_", "_085776_", "_085777_", "_085778_", "_085779_", "_085780_", "_085781_",
  "_085782_", "_085783_", "_085784_", "_085785_", "_085786_", "_085787_", "_085788_", "_085789_",
  "_085792_", "_085793_", "_085794_", "_085795_", "_085796_", "_085797_", "_085798_", "_085799_",
  "_085800_", "_085801_", "_085802_", "_085803_", "_085804_", "_085805_", "_085806_", "_085807_",
  "_085808_", "_085809_", "_085810_", "_085811_", "_085812_", "_085813_", "_085814_", "_085815_",
  "_085816_", "_085817_", "_085818_", "_085819_", "_085820_", "_085821_", "_085822_", "_085824_",
  "_085825_", "_085826_", "_085827_", "_085828_", "_085829_", "_085830_", "_085831_", "_085832_",
  "_085833_", "_085834_", "_085835_", "_085836_", "_085837_", "_085838_", "_085839_", "_085840_",
  "_085841_", "_085842_", "_085843_", "_085844_", "_085845_", "_085846_", "_085847_", "_085848_",
  "_085849_", "_085850_", "_085851_", "_085852_", "_085853_", "_085854_", "_085855_", "_085858_",
  "_085859_", "_085860_", "_085861_", "_085862_", "_085863_", "_085864_", "_085865_", "_085866_",
  "_085867_", "_085868_", "_085869_", "_085870_", "_085871_", "_085872_", "_085873_", "_085874_",
  "_085875_", "_085876_", "_085877_", "_085878_", "_085879_", "_085880_", "_085881_", "_085882_",
  "_085883_", "_085884_", "_085885_", "_085886_", "_085887_", "_085888_", "_085889_", "_085891_",
  "_085892_", "_085893_", "_085894_", "_085895_", "_085896_", "_085897_", "_085898_", "_085899_",
  "_085900_", "_085901_", "_085902_", "_085903_", "_085904_", "_085905_", "_085906_", "_085907_",
  "_085908_", "_085909_", "_085910_", "_085911_", "_085912_", "_085913_", "_085914_", "_085915_",
  "_085916_", "_085917_", "_085918_", "_085919_", "_085920_", "_085921_", "_085922_", "_085924_",
  "_085925_", "_085926_", "_085927_", "_085928_", "_085929_", "_085930_", "_085931_", "_085932_",
  "_085933_", "_085934_", "_085935_", "_085936_", "_085937_", "_085938_", "_085939_", "_085940_",
  "_085941_", "_085942_", "_085943_", "_085944_", "_085945_", "_085946_", "_085947_", "_085948_",
  "_085949_", "_085950_", "_085951_", "_085952_", "_085953_", "_085954_", "_085955_", "_085957_",
  "_085958_", "_085959_", "_085960_", "_085961_", "_085962_", "_085963_", "_085964_", "_085965_",
  "_085966_", "_085967_", "_085968_", "_085969_", "_085970_", "_085971_", "_085972_", "_085973_",
  "_085974_", "_085975_", "_085976_", "_085977_", "_085978_", "_085979_", "_085980_", "_085981_",
  "_085982_", "_085983_", "_085984_", "_085985_", "_085986_", "_085987_", "_085988_",
]
# END OF REMOVED CELLS

# The patch cones are 1,262 synthesized cells. The release's repairs added 16% to the bank's
# synthesized cells in buffers, hold cells and rebuilt logic (7,998 of 49,916), so the logic cells
# that the ECO adds may be 1,464. Fillers are counted apart: at most two new ones beside each cell
# that the ECO adds or takes out, 5,000 in all. Antenna diodes get 100.
[[goal]]
figure = "cells_added"
max = 6564

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "utilisation_pct"
min = 61.0
max = 63.0
