include = ["signoff/topsail_ulc_eco1.limits.toml", "signoff/topsail_ulc.common.toml"]
name = "topsail_ulc_eco1"
design = "eco/design.json"

[files]
synth = "build/eco/synth/topsail_ulc.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# ECO 1 is made on the block's routed layout, which the ECO's stages take as their start
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5"]
except = [
    "u_crossbar/u_sector*/write_magnitude*",
    "u_crossbar/round_end*",
    "u_apb/u_registers/g_peak*",
    "u_apb/u_registers/peak*",
    "clock_spare_leaf_*",
    # removed cells of the replaced cones, written by scripts/eco_except.py
    'load_slew23202',
    'load_slew23203',
    'load_slew23209',
    'load_slew23224',
    'load_slew2325',
    'load_slew2443',
    'load_slew2444',
    'load_slew2446',
    'load_slew2449',
    'load_slew2464',
    'load_slew2467',
    'load_slew2468',
    'load_slew3120',
    'load_slew606',
    'rebuffer8143',
    'rebuffer8198',
    'rebuffer8210',
    'rebuffer8217',
    'rebuffer8218',
    'rebuffer8226',
    'rebuffer8321',
    'rebuffer8322',
    'u_apb/_0406_',
    'u_apb/load_slew3878',
    'u_apb/load_slew3879',
    'u_apb/load_slew4345',
    'u_apb/rebuffer10246',
    'u_apb/rebuffer10252',
    'u_apb/rebuffer8804',
    'u_apb/u_clk/_0618_',
    'u_apb/u_clk/_0649_',
    'u_apb/u_clk/_0650_',
    'u_apb/u_clk/_0651_',
    'u_apb/u_clk/_0652_',
    'u_apb/u_clk/_0653_',
    'u_apb/u_clk/_0656_',
    'u_apb/u_clk/_0657_',
    'u_apb/u_clk/_0658_',
    'u_apb/u_clk/_0665_',
    'u_apb/u_clk/_0667_',
    'u_apb/u_clk/_0668_',
    'u_apb/u_clk/_0669_',
    'u_apb/u_clk/_0670_',
    'u_apb/u_clk/_0675_',
    'u_apb/u_clk/_0676_',
    'u_apb/u_clk/_0677_',
    'u_apb/u_clk/_0678_',
    'u_apb/u_clk/_0679_',
    'u_apb/u_clk/_0680_',
    'u_apb/u_clk/_0685_',
    'u_apb/u_clk/_0686_',
    'u_apb/u_clk/_0689_',
    'u_apb/u_clk/_0690_',
    'u_apb/u_clk/_0691_',
    'u_apb/u_clk/_0692_',
    'u_apb/u_clk/_0693_',
    'u_apb/u_clk/_0694_',
    'u_apb/u_clk/_0695_',
    'u_apb/u_clk/_0697_',
    'u_apb/u_clk/_0698_',
    'u_apb/u_clk/_0699_',
    'u_apb/u_clk/_0700_',
    'u_apb/u_clk/_0701_',
    'u_apb/u_clk/_0702_',
    'u_apb/u_clk/_0703_',
    'u_apb/u_clk/_0704_',
    'u_apb/u_clk/_0705_',
    'u_apb/u_clk/_0706_',
    'u_apb/u_clk/_0707_',
    'u_apb/u_clk/_0708_',
    'u_apb/u_clk/_0709_',
    'u_apb/u_clk/_0710_',
    'u_apb/u_clk/_0711_',
    'u_apb/u_clk/_0714_',
    'u_apb/u_clk/_0715_',
    'u_apb/u_clk/_0716_',
    'u_apb/u_clk/_0717_',
    'u_apb/u_clk/_0718_',
    'u_apb/u_clk/_0719_',
    'u_apb/u_clk/_0720_',
    'u_apb/u_clk/_0721_',
    'u_apb/u_clk/_0722_',
    'u_apb/u_clk/_0723_',
    'u_apb/u_clk/_0724_',
    'u_apb/u_clk/_0727_',
    'u_apb/u_clk/_0728_',
    'u_apb/u_clk/_0729_',
    'u_apb/u_clk/_0730_',
    'u_apb/u_clk/_0731_',
    'u_apb/u_clk/_0732_',
    'u_apb/u_clk/_0733_',
    'u_apb/u_clk/_0738_',
    'u_apb/u_clk/_0741_',
    'u_apb/u_clk/_0742_',
    'u_apb/u_clk/_0743_',
    'u_apb/u_clk/_0745_',
    'u_apb/u_clk/_0750_',
    'u_apb/u_clk/_0751_',
    'u_apb/u_clk/_0752_',
    'u_apb/u_clk/_0753_',
    'u_apb/u_clk/_0754_',
    'u_apb/u_clk/_0755_',
    'u_apb/u_clk/_0757_',
    'u_apb/u_clk/_0758_',
    'u_apb/u_clk/_0759_',
    'u_apb/u_clk/_0760_',
    'u_apb/u_clk/_0761_',
    'u_apb/u_clk/_0764_',
    'u_apb/u_clk/_0768_',
    'u_apb/u_clk/_0769_',
    'u_apb/u_clk/_0770_',
    'u_apb/u_clk/_0771_',
    'u_apb/u_clk/_0772_',
    'u_apb/u_clk/_0773_',
    'u_apb/u_clk/_0774_',
    'u_apb/u_clk/_0775_',
    'u_apb/u_clk/_0776_',
    'u_apb/u_clk/_0777_',
    'u_apb/u_clk/_0778_',
    'u_apb/u_clk/_0779_',
    'u_apb/u_clk/_0782_',
    'u_apb/u_clk/_0783_',
    'u_apb/u_clk/_0784_',
    'u_apb/u_clk/_0785_',
    'u_apb/u_clk/_0786_',
    'u_apb/u_clk/_0787_',
    'u_apb/u_clk/_0788_',
    'u_apb/u_clk/_0789_',
    'u_apb/u_clk/_0790_',
    'u_apb/u_clk/_0791_',
    'u_apb/u_clk/_0794_',
    'u_apb/u_clk/_0795_',
    'u_apb/u_clk/_0796_',
    'u_apb/u_clk/_0797_',
    'u_apb/u_clk/_0798_',
    'u_apb/u_clk/_0799_',
    'u_apb/u_clk/_0800_',
    'u_apb/u_clk/_0801_',
    'u_apb/u_clk/_0802_',
    'u_apb/u_clk/_0803_',
    'u_apb/u_clk/_0806_',
    'u_apb/u_clk/_0807_',
    'u_apb/u_clk/_0808_',
    'u_apb/u_clk/_0809_',
    'u_apb/u_clk/_0810_',
    'u_apb/u_clk/_0811_',
    'u_apb/u_clk/_0812_',
    'u_apb/u_clk/_0813_',
    'u_apb/u_clk/_0814_',
    'u_apb/u_clk/_0815_',
    'u_apb/u_clk/_0817_',
    'u_apb/u_clk/_0818_',
    'u_apb/u_clk/_0819_',
    'u_apb/u_clk/_0820_',
    'u_apb/u_clk/_0821_',
    'u_apb/u_clk/_0822_',
    'u_apb/u_clk/_0823_',
    'u_apb/u_clk/_0824_',
    'u_apb/u_clk/_0827_',
    'u_apb/u_clk/_0828_',
    'u_apb/u_clk/_0829_',
    'u_apb/u_clk/_0830_',
    'u_apb/u_clk/_0831_',
    'u_apb/u_clk/_0832_',
    'u_apb/u_clk/_0833_',
    'u_apb/u_clk/_0834_',
    'u_apb/u_clk/_0835_',
    'u_apb/u_clk/_0836_',
    'u_apb/u_clk/_0838_',
    'u_apb/u_clk/_0839_',
    'u_apb/u_clk/_0840_',
    'u_apb/u_clk/_0841_',
    'u_apb/u_clk/_0842_',
    'u_apb/u_clk/_0843_',
    'u_apb/u_clk/_0844_',
    'u_apb/u_clk/_0845_',
    'u_apb/u_clk/_0848_',
    'u_apb/u_clk/_0849_',
    'u_apb/u_clk/_0850_',
    'u_apb/u_clk/_0851_',
    'u_apb/u_clk/_0853_',
    'u_apb/u_clk/_0854_',
    'u_apb/u_clk/_0855_',
    'u_apb/u_clk/_0856_',
    'u_apb/u_clk/_0858_',
    'u_apb/u_clk/_0859_',
    'u_apb/u_clk/_0861_',
    'u_apb/u_clk/_0862_',
    'u_apb/u_clk/_0863_',
    'u_apb/u_clk/_0864_',
    'u_apb/u_clk/_0865_',
    'u_apb/u_clk/_0868_',
    'u_apb/u_clk/_0869_',
    'u_apb/u_clk/_0870_',
    'u_apb/u_clk/_0871_',
    'u_apb/u_clk/_0873_',
    'u_apb/u_clk/_0874_',
    'u_apb/u_clk/_0875_',
    'u_apb/u_clk/_0876_',
    'u_apb/u_clk/_0877_',
    'u_apb/u_clk/_0880_',
    'u_apb/u_clk/_0881_',
    'u_apb/u_clk/_0882_',
    'u_apb/u_clk/_0883_',
    'u_apb/u_clk/_0884_',
    'u_apb/u_clk/_0887_',
    'u_apb/u_clk/_0888_',
    'u_apb/u_clk/_0889_',
    'u_apb/u_clk/_0892_',
    'u_apb/u_clk/_0893_',
    'u_apb/u_clk/_0894_',
    'u_apb/u_clk/_0897_',
    'u_apb/u_clk/_0898_',
    'u_apb/u_clk/_0899_',
    'u_apb/u_clk/_0900_',
    'u_apb/u_clk/_0901_',
    'u_apb/u_clk/_0902_',
    'u_apb/u_clk/_0903_',
    'u_apb/u_clk/_0904_',
    'u_apb/u_clk/_0907_',
    'u_apb/u_clk/_0908_',
    'u_apb/u_clk/_0910_',
    'u_apb/u_clk/_0913_',
    'u_apb/u_clk/_0914_',
    'u_apb/u_clk/_0915_',
    'u_apb/u_clk/_0916_',
    'u_apb/u_clk/_0917_',
    'u_apb/u_clk/_0918_',
    'u_apb/u_clk/_0919_',
    'u_apb/u_clk/_0920_',
    'u_apb/u_clk/_0921_',
    'u_apb/u_clk/_0922_',
    'u_apb/u_clk/_0925_',
    'u_apb/u_clk/_0926_',
    'u_apb/u_clk/_0927_',
    'u_apb/u_clk/_0928_',
    'u_apb/u_clk/_0931_',
    'u_apb/u_clk/_0932_',
    'u_apb/u_clk/_0933_',
    'u_apb/u_clk/_0934_',
    'u_apb/u_clk/_0935_',
    'u_apb/u_clk/_0936_',
    'u_apb/u_clk/_0937_',
    'u_apb/u_clk/_0938_',
    'u_apb/u_clk/_0939_',
    'u_apb/u_clk/_0940_',
    'u_apb/u_clk/_0941_',
    'u_apb/u_clk/_0942_',
    'u_apb/u_clk/_0943_',
    'u_apb/u_clk/_0944_',
    'u_apb/u_clk/_0946_',
    'u_apb/u_clk/_0947_',
    'u_apb/u_clk/_0948_',
    'u_apb/u_clk/_0949_',
    'u_apb/u_clk/_0950_',
    'u_apb/u_clk/_0951_',
    'u_apb/u_clk/_0952_',
    'u_apb/u_clk/_0953_',
    'u_apb/u_clk/_0954_',
    'u_apb/u_clk/_0957_',
    'u_apb/u_clk/_0958_',
    'u_apb/u_clk/_0959_',
    'u_apb/u_clk/_0960_',
    'u_apb/u_clk/_0961_',
    'u_apb/u_clk/_0962_',
    'u_apb/u_clk/_0963_',
    'u_apb/u_clk/_0964_',
    'u_apb/u_clk/_0965_',
    'u_apb/u_clk/_0966_',
    'u_apb/u_clk/_0968_',
    'u_apb/u_clk/_0969_',
    'u_apb/u_clk/_0970_',
    'u_apb/u_clk/_0971_',
    'u_apb/u_clk/_0972_',
    'u_apb/u_clk/_0973_',
    'u_apb/u_clk/_0974_',
    'u_apb/u_clk/_0975_',
    'u_apb/u_clk/_0976_',
    'u_apb/u_clk/_0977_',
    'u_apb/u_clk/_0978_',
    'u_apb/u_clk/_0979_',
    'u_apb/u_clk/_0980_',
    'u_apb/u_clk/_0981_',
    'u_apb/u_clk/_0982_',
    'u_apb/u_clk/_0983_',
    'u_apb/u_clk/_0984_',
    'u_apb/u_clk/_0986_',
    'u_apb/u_clk/_0987_',
    'u_apb/u_clk/_0988_',
    'u_apb/u_clk/_0989_',
    'u_apb/u_clk/_0990_',
    'u_apb/u_clk/_0991_',
    'u_apb/u_clk/_0992_',
    'u_apb/u_clk/_0993_',
    'u_apb/u_clk/_0996_',
    'u_apb/u_clk/_0997_',
    'u_apb/u_clk/_0998_',
    'u_apb/u_clk/_0999_',
    'u_apb/u_clk/_1000_',
    'u_apb/u_clk/_1001_',
    'u_apb/u_clk/_1002_',
    'u_apb/u_clk/_1003_',
    'u_apb/u_clk/_1004_',
    'u_apb/u_clk/_1005_',
    'u_apb/u_clk/_1007_',
    'u_apb/u_clk/_1009_',
    'u_apb/u_clk/_1010_',
    'u_apb/u_clk/_1012_',
    'u_apb/u_clk/_1013_',
    'u_apb/u_clk/_1014_',
    'u_apb/u_clk/_1015_',
    'u_apb/u_clk/_1016_',
    'u_apb/u_clk/load_slew18363',
    'u_apb/u_clk/load_slew18366',
    'u_apb/u_clk/load_slew3692',
    'u_apb/u_clk/load_slew4159',
    'u_apb/u_clk/load_slew4160',
    'u_apb/u_clk/load_slew4164',
    'u_apb/u_clk/load_slew4166',
    'u_apb/u_clk/load_slew4169',
    'u_apb/u_clk/load_slew4170',
    'u_apb/u_clk/load_slew4171',
    'u_apb/u_clk/load_slew4172',
    'u_apb/u_clk/load_slew4173',
    'u_apb/u_clk/load_slew4174',
    'u_apb/u_clk/load_slew4175',
    'u_apb/u_clk/load_slew4356',
    'u_apb/u_clk/load_slew4357',
    'u_apb/u_clk/load_slew4359',
    'u_apb/u_clk/load_slew4360',
    'u_apb/u_clk/load_slew4361',
    'u_apb/u_clk/load_slew4362',
    'u_apb/u_clk/load_slew4363',
    'u_apb/u_clk/load_slew4364',
    'u_apb/u_clk/load_slew4366',
    'u_apb/u_clk/load_slew4367',
    'u_apb/u_clk/load_slew4368',
    'u_apb/u_clk/load_slew4369',
    'u_apb/u_clk/load_slew4370',
    'u_apb/u_clk/load_slew4371',
    'u_apb/u_clk/load_slew4505',
    'u_apb/u_clk/load_slew4507',
    'u_apb/u_clk/load_slew4508',
    'u_apb/u_clk/load_slew4509',
    'u_apb/u_clk/load_slew4510',
    'u_apb/u_clk/load_slew4511',
    'u_apb/u_clk/load_slew4514',
    'u_apb/u_clk/load_slew4515',
    'u_apb/u_clk/load_slew4516',
    'u_apb/u_clk/load_slew4517',
    'u_apb/u_clk/load_slew4520',
    'u_apb/u_clk/load_slew4522',
    'u_apb/u_clk/load_slew4523',
    'u_apb/u_clk/load_slew4524',
    'u_apb/u_clk/load_slew4525',
    'u_apb/u_clk/load_slew4526',
    'u_apb/u_clk/load_slew4527',
    'u_apb/u_clk/load_slew4528',
    'u_apb/u_clk/load_slew4529',
    'u_apb/u_clk/load_slew4530',
    'u_apb/u_clk/load_slew4531',
    'u_apb/u_clk/load_slew4532',
    'u_apb/u_clk/load_slew4533',
    'u_apb/u_clk/load_slew4640',
    'u_apb/u_clk/load_slew4641',
    'u_apb/u_clk/load_slew4643',
    'u_apb/u_clk/load_slew4644',
    'u_apb/u_clk/load_slew4645',
    'u_apb/u_clk/load_slew4646',
    'u_apb/u_clk/load_slew4647',
    'u_apb/u_clk/load_slew4648',
    'u_apb/u_clk/load_slew4649',
    'u_apb/u_clk/load_slew4651',
    'u_apb/u_clk/load_slew4652',
    'u_apb/u_clk/load_slew4653',
    'u_apb/u_clk/load_slew4654',
    'u_apb/u_clk/load_slew4657',
    'u_apb/u_clk/load_slew4659',
    'u_apb/u_clk/load_slew4661',
    'u_apb/u_clk/load_slew4662',
    'u_apb/u_clk/load_slew4663',
    'u_apb/u_clk/load_slew4664',
    'u_apb/u_clk/load_slew4665',
    'u_apb/u_clk/load_slew4666',
    'u_apb/u_clk/load_slew4667',
    'u_apb/u_clk/load_slew4668',
    'u_apb/u_clk/load_slew4669',
    'u_apb/u_clk/load_slew4670',
    'u_apb/u_clk/load_slew4772',
    'u_apb/u_clk/load_slew4773',
    'u_apb/u_clk/load_slew4774',
    'u_apb/u_clk/load_slew4775',
    'u_apb/u_clk/load_slew4776',
    'u_apb/u_clk/load_slew4777',
    'u_apb/u_clk/load_slew4778',
    'u_apb/u_clk/load_slew4858',
    'u_apb/u_clk/load_slew4859',
    'u_apb/u_clk/load_slew4860',
    'u_apb/u_clk/load_slew4861',
    'u_apb/u_clk/load_slew4862',
    'u_apb/u_clk/load_slew4863',
    'u_apb/u_clk/load_slew4901',
    'u_apb/u_clk/load_slew4903',
    'u_apb/u_clk/load_slew4904',
    'u_apb/u_clk/load_slew4922',
    'u_apb/u_clk/load_slew4923',
    'u_apb/u_clk/rebuffer10263',
    'u_apb/u_clk/rebuffer10264',
    'u_apb/u_clk/rebuffer10379',
    'u_apb/u_clk/rebuffer10380',
    'u_apb/u_clk/rebuffer10491',
    'u_apb/u_clk/rebuffer10492',
    'u_apb/u_clk/rebuffer10495',
    'u_apb/u_clk/rebuffer10496',
    'u_apb/u_clk/rebuffer10588',
    'u_apb/u_clk/rebuffer10691',
    'u_apb/u_clk/rebuffer10693',
    'u_apb/u_clk/rebuffer10696',
    'u_apb/u_clk/rebuffer10819',
    'u_apb/u_clk/rebuffer10820',
    'u_apb/u_clk/rebuffer10821',
    'u_apb/u_clk/rebuffer10822',
    'u_apb/u_clk/rebuffer10823',
    'u_apb/u_clk/rebuffer10825',
    'u_apb/u_clk/rebuffer10903',
    'u_apb/u_clk/rebuffer10904',
    'u_apb/u_clk/rebuffer10905',
    'u_apb/u_clk/rebuffer10906',
    'u_apb/u_clk/rebuffer10907',
    'u_apb/u_clk/rebuffer10908',
    'u_apb/u_clk/rebuffer10909',
    'u_apb/u_clk/rebuffer10911',
    'u_apb/u_clk/rebuffer10912',
    'u_apb/u_clk/rebuffer11055',
    'u_apb/u_clk/rebuffer11081',
    'u_apb/u_clk/rebuffer11175',
    'u_apb/u_clk/rebuffer11176',
    'u_crossbar/u_sector0/load_slew18080',
    # end of the removed cells
]
reason = "The new flops (each sector's write magnitude, the round end, and the register file's running peaks and PEAK<s>) join leaves of the clock tree that have room for them, some moved beside such a leaf; no clock leaf of their own is made. The block's spare clock leaves (clock_spare_leaf_*) drive no flop in its layout, so the clock tree takes them in once they clock new flops. The cells listed by name are the gates and buffers of the replaced cones of read_data_hold[16:0] and error_hold, which the patch stage removed once nothing read them."

# bounds on the ECO's own figures, derived in the specification (ECO 1: round peak registers)
[[goal]]
figure = "cells_added"
max = 1714

[[goal]]
figure = "cells_removed"
max = 426

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7500
