tb/spr_tb_axi.sv
tb/spr_tb_fabric.sv
tb/spr_tb_passthru.sv
tb/spr_tb_reset_check.sv
tb/spr_tb_scoreboard.sv
tb/spr_tb_source.sv
tb/spr_tb.sv
