# Manifest of the release 1.1 hand-off, written by 'make eco-handoff' (scripts/handoff.py) from a fresh checkout of 2660ca2
design	haarlem_ce
release	1.1
commit	2660ca2595a390d83f9b61d0530b7655294dc529	clean
path	bytes	sha256
ff/haarlem_ce_ff.lib	1259068	a686b7a943b6d07c2f8bc0c9688f16e04c36dd12e0e87b7882c15577cff52fe7
ff/haarlem_ce_ff.spef	91148090	dc9fcebea83497cbccfc2cd29cbd78d87fccdb78a6bfbae6e0eebd51285151b2
ff/haarlem_ce_func.sdc	143154	27eb1c2dc23632e57c3d80756683723216bf0d8c263f875bb44de4be2c7839a6
ff/haarlem_ce_shift.sdc	142212	17bde8ca74f194cb45a272fd3a338db9ada613ce6060ba2644cc509f3dc6253f
haarlem_ce.gds	100352452	bff65b8288c9d3deee21886e8d70a12061316083a2b2beb7fd7b61cda0f86830
haarlem_ce.lef	1421558	4f6516d2fbfdbe04c3e28ccb791e4729c412045602dd634158c2481acd2cfbce
haarlem_ce.v	9342171	22faa34b7c07343b1a93faf34bd815a5349bb197f05950160c36bb44b08a17b4
haarlem_ce_physical.v	20896496	b52fa1110547b8439345b911f8536d29e454d284dfb87b73a6aa0a932c18809e
haarlem_ce_pin_order.tsv	12512	32683f39c1495633e8dfe28b35cff7d809adc785bdfed4a1bba2bcc53d3479a5
ss/haarlem_ce_func.sdc	146864	9a6e41670cc8039c8f9949f3da0452301c8ce80635d2377fa13a936536e5b284
ss/haarlem_ce_shift.sdc	145882	12f2fad5f69ba88b5d1d416861b3bb913dc751c9ae80ba543a4c639d74434d3b
ss/haarlem_ce_ss.lib	1327428	8caedc82d9a21deda96380001bfa4da955c921daeb7b5c44d143367e71a34b68
ss/haarlem_ce_ss.spef	91148090	dc9fcebea83497cbccfc2cd29cbd78d87fccdb78a6bfbae6e0eebd51285151b2
tt/haarlem_ce_func.sdc	146786	80afa8ee806137ad71b6bfe923a37dd96c8f13e7a70622594bf6de92c9da42a9
tt/haarlem_ce_shift.sdc	145812	dea66fe2422d8ae9db29929ea638055d610c0c6efb8a8efef2ce8e247381397b
tt/haarlem_ce_tt.lib	1316575	fed12391250f5f75d79bf4bda743ed5276372fb1473b15b864324834ec16a612
tt/haarlem_ce_tt.spef	91148090	dc9fcebea83497cbccfc2cd29cbd78d87fccdb78a6bfbae6e0eebd51285151b2
