# Manifest of the release 1.4 hand-off, written by 'make eco14-handoff' (scripts/handoff.py) from a fresh checkout of 10326e3, whose 1.4 sources are those of the release run of 0e45681
design	haarlem_ce
release	1.4
commit	10326e33dbac8a682998b1cf3dd61e3a1248bb36	clean
path	bytes	sha256
ff/haarlem_ce_ff.lib	1265392	8f3acbcd47162b75d45def408b0d8342836f3e1212484185e9c69a0b724a67d8
ff/haarlem_ce_ff.spef	91217924	f34e5cc4c8a509c6c07ed5bd62360023d6c44d56e91867d6b2f020e081828ea4
ff/haarlem_ce_func.sdc	144970	35f5115c59b042ead55255c9f917a59e0e4fbbd0b1e51aca759be3599ecea3e9
ff/haarlem_ce_shift.sdc	144012	7d194c7fc112db66e9924be6c6a52b27e002108e276b508d5f620e21db50ef42
haarlem_ce.gds	100389864	8a95b9c552c43ea91c14847c5b790a0e8ba9534165de1a5c2d7eb7fe5cd18487
haarlem_ce.lef	1420953	07161988d5922171ca1edd6e0b2b683e95de1e88164b580841c536eb01ec383d
haarlem_ce.v	9342874	e112b75d2e1ff3bfb611a5a716ea2f106c6d36109a4ed3112e80ada8462f51c8
haarlem_ce_physical.v	20897199	2bce0b227e312d97eb105b23a4ed6c109c545c7c9f7fcdb53313a638b98de6c9
haarlem_ce_pin_order.tsv	12512	32683f39c1495633e8dfe28b35cff7d809adc785bdfed4a1bba2bcc53d3479a5
ss/haarlem_ce_func.sdc	146786	9420e32310a2c08974c104f17e25978d243eeeff9a2b8a04af3c09ae3cb01ef8
ss/haarlem_ce_shift.sdc	145812	3ec2c5e8e890b77ad99a1c897a671e6cfa035e75de3611f4d710f9fde996820d
ss/haarlem_ce_ss.lib	1332653	1c88f29e823f50edb48828ea13d783147165c03e04ba0fffe25c192f40d214f6
ss/haarlem_ce_ss.spef	91217924	f34e5cc4c8a509c6c07ed5bd62360023d6c44d56e91867d6b2f020e081828ea4
tt/haarlem_ce_func.sdc	142700	610549d6195b7f73b6bf0dc3401f9ce4fb5440ac34f520fb0233a9a5fcc0ccd2
tt/haarlem_ce_shift.sdc	141762	5fdf59dbdf99d2ee90c87acf72b33672622d78351f75fe821e12cfc0272d25b5
tt/haarlem_ce_tt.lib	1321281	ebf285e3d521cdc492e05d55861d37fe53c1e2fe88b49ec618f530e72706d718
tt/haarlem_ce_tt.spef	91217924	f34e5cc4c8a509c6c07ed5bd62360023d6c44d56e91867d6b2f020e081828ea4
