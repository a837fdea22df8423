tb/haarlem_ce_tb.sv
