# Manifest of the release 1.0 hand-off, written by 'make handoff' (scripts/handoff.py) from a checkout of dee6c23
design	haarlem_ce
release	1.0
commit	dee6c23dec4007a9b277e03272ee2ea4472f8327	clean
path	bytes	sha256
ff/haarlem_ce_ff.lib	1257648	d676471fcb31f737df53b9208a08000e213f32d5bc9a1aa23f3b114e99e11f18
ff/haarlem_ce_ff.spef	90462562	0cda99243d7a83fb8f88423dc86f8f1f43d28e63fe58c34054f3c51928b95770
ff/haarlem_ce_func.sdc	143154	82356c3ba458ad3c2db126152d73f27db56ca03e3c5752c2b9ec6939059ea500
ff/haarlem_ce_shift.sdc	142212	b033f9215c55ce4b5b73ede7ca3687dd6755c1c0a40fc9f0fee5ad0f9d36436a
haarlem_ce.gds	99650526	d26a14895798f2c866ef863233703417667328dbae7f160d2f271e7204e6dcbc
haarlem_ce.lef	1426826	ebfe4fb670eaaa350643299f356647471c7af9f0eb33a22b52c0a1ce7518d483
haarlem_ce.v	9264438	0c7082fbf90ba019ffc01e9c4b9d28388c9e7b98a36aa6036674a3a870b8d309
haarlem_ce_physical.v	20811335	02fc429fc297a3e236dcb6190e0870b4bdf2e0cc36da4ade44fd9a23cec6a784
haarlem_ce_pin_order.tsv	12512	32683f39c1495633e8dfe28b35cff7d809adc785bdfed4a1bba2bcc53d3479a5
ss/haarlem_ce_func.sdc	146122	75ae4bba9c3c9a3d4f1ff6e57f3a7fed8202415662f4f631deb9fc2f71471ae9
ss/haarlem_ce_shift.sdc	145148	091e6fe5eaf5800fa3e64eb0ad7f171b94b4238291ba0eb2112b62fac6055d1a
ss/haarlem_ce_ss.lib	1294938	b847748e38f26b2788ae82fbdf028d91f13fa327159bfcf41f2260a9f0865d35
ss/haarlem_ce_ss.spef	90462562	0cda99243d7a83fb8f88423dc86f8f1f43d28e63fe58c34054f3c51928b95770
tt/haarlem_ce_func.sdc	142700	f46dc08cbcaed7bd256e68ce6d41a2e735c620ff861ecbf459dde88791e6ac2c
tt/haarlem_ce_shift.sdc	141762	8ba6274bc9263eba01ba0e69a5516234b653ee24fac7873eb2119a2d5a0fee2c
tt/haarlem_ce_tt.lib	1323489	fdd1639a9c592bcdda686ad60f88a99eca93e36781cce0a522a90b0def5e2e65
tt/haarlem_ce_tt.spef	90462562	0cda99243d7a83fb8f88423dc86f8f1f43d28e63fe58c34054f3c51928b95770
