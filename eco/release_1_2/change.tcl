# clk side, from cluster spare_2_3
# request seen and not yet answered
new_net eco12_request_new_n
new_net eco12_request_new
release spare_2_3_nand2x1_0
disconnect spare_2_3_nand2x1_0 A
connect spare_2_3_nand2x1_0 A _016577_
disconnect spare_2_3_nand2x1_0 B
connect spare_2_3_nand2x1_0 B _016701_
connect spare_2_3_nand2x1_0 Y eco12_request_new_n
release spare_2_3_invx1_4
disconnect spare_2_3_invx1_4 A
connect spare_2_3_invx1_4 A eco12_request_new_n
connect spare_2_3_invx1_4 Y eco12_request_new
disconnect _061707_ A
connect _061707_ A eco12_request_new
disconnect _092612_ A
connect _092612_ A eco12_request_new
disconnect _092614_ A1
connect _092614_ A1 eco12_request_new
# acknowledge held through rst_n
new_net eco12_acknowledge_next
release spare_2_3_ao22x1_7
disconnect spare_2_3_ao22x1_7 A1
connect spare_2_3_ao22x1_7 A1 _016577_
disconnect spare_2_3_ao22x1_7 A2
connect spare_2_3_ao22x1_7 A2 _058430_
disconnect spare_2_3_ao22x1_7 B1
connect spare_2_3_ao22x1_7 B1 _016577_
disconnect spare_2_3_ao22x1_7 B2
connect spare_2_3_ao22x1_7 B2 _057904_
connect spare_2_3_ao22x1_7 Y eco12_acknowledge_next
disconnect u_registers.u_clk_side.acknowledge$_DFFE_PP_ D
connect u_registers.u_clk_side.acknowledge$_DFFE_PP_ D eco12_acknowledge_next
# command done
new_net eco12_coef_wait
release spare_2_3_nor2x1_2
disconnect spare_2_3_nor2x1_2 A
connect spare_2_3_nor2x1_2 A _016249_
disconnect spare_2_3_nor2x1_2 B
connect spare_2_3_nor2x1_2 B _021948_
connect spare_2_3_nor2x1_2 Y eco12_coef_wait
new_net eco12_write_or_done
release spare_2_3_nand2x1_1
disconnect spare_2_3_nand2x1_1 A
connect spare_2_3_nand2x1_1 A _021999_
disconnect spare_2_3_nand2x1_1 B
connect spare_2_3_nand2x1_1 B _016578_
connect spare_2_3_nand2x1_1 Y eco12_write_or_done
new_net eco12_command_done_n
release spare_2_3_aoi22x1_6
disconnect spare_2_3_aoi22x1_6 A1
connect spare_2_3_aoi22x1_6 A1 _021949_
disconnect spare_2_3_aoi22x1_6 A2
connect spare_2_3_aoi22x1_6 A2 _057902_
disconnect spare_2_3_aoi22x1_6 B1
connect spare_2_3_aoi22x1_6 B1 eco12_coef_wait
disconnect spare_2_3_aoi22x1_6 B2
connect spare_2_3_aoi22x1_6 B2 eco12_write_or_done
connect spare_2_3_aoi22x1_6 Y eco12_command_done_n
new_net eco12_command_done
release spare_2_3_xnor2x1_9
disconnect spare_2_3_xnor2x1_9 A
connect spare_2_3_xnor2x1_9 A eco12_command_done_n
connect spare_2_3_xnor2x1_9 Y eco12_command_done
# answer_error: set on a new request, cleared when done
new_net eco12_answer_error_next
release spare_2_3_oai21x1_8
disconnect spare_2_3_oai21x1_8 A1
connect spare_2_3_oai21x1_8 A1 _016569_
disconnect spare_2_3_oai21x1_8 A2
connect spare_2_3_oai21x1_8 A2 eco12_command_done
disconnect spare_2_3_oai21x1_8 B
connect spare_2_3_oai21x1_8 B _022049_
connect spare_2_3_oai21x1_8 Y eco12_answer_error_next
disconnect u_registers.u_clk_side.answer_error$_DFFE_PP_ D
connect u_registers.u_clk_side.answer_error$_DFFE_PP_ D eco12_answer_error_next
# pclk side, from cluster spare_1_3
# issued transfers wait for the answer
new_net eco12_running_or_owned
release spare_1_3_nand2x1_0
disconnect spare_1_3_nand2x1_0 A
connect spare_1_3_nand2x1_0 A _019242_
disconnect spare_1_3_nand2x1_0 B
connect spare_1_3_nand2x1_0 B _016581_
connect spare_1_3_nand2x1_0 Y eco12_running_or_owned
disconnect _060377_ B
connect _060377_ B eco12_running_or_owned
new_net eco12_reset_unowned
release spare_1_3_nor2x1_2
disconnect spare_1_3_nor2x1_2 A
connect spare_1_3_nor2x1_2 A _016565_
disconnect spare_1_3_nor2x1_2 B
connect spare_1_3_nor2x1_2 B _058283_
connect spare_1_3_nor2x1_2 Y eco12_reset_unowned
disconnect _092384_ A1
connect _092384_ A1 eco12_reset_unowned
disconnect rebuffer5225 A
connect rebuffer5225 A eco12_reset_unowned
# configuration answer taken only when carried out
new_net eco12_command2_n
release spare_1_3_invx1_4
disconnect spare_1_3_invx1_4 A
connect spare_1_3_invx1_4 A _015783_
connect spare_1_3_invx1_4 Y eco12_command2_n
new_net eco12_config_taken
release spare_1_3_nor2x1_3
disconnect spare_1_3_nor2x1_3 A
connect spare_1_3_nor2x1_3 A eco12_command2_n
disconnect spare_1_3_nor2x1_3 B
connect spare_1_3_nor2x1_3 B _058286_
connect spare_1_3_nor2x1_3 Y eco12_config_taken
disconnect _061568_ A3
connect _061568_ A3 eco12_config_taken
