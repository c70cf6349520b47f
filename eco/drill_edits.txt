# ---------------------------------------------------------------
# drill_edits.txt : spare-cell drill of the idle offer (E1)
# ---------------------------------------------------------------

# instance  pin  old net  new net ('-': a pin on no net, which starts the new net)

# Stream 0

# ready_q loads onto the flops' D nets (vc_ready), scan data stays
g_stream[0].u_reader._0592_  A  g_stream[0].u_reader.ready_q[0]  g_stream[0].u_reader._0492_
g_stream[0].u_reader._0506_  B  g_stream[0].u_reader.ready_q[0]  g_stream[0].u_reader._0492_
g_stream[0].u_reader._0591_  B1  g_stream[0].u_reader.ready_q[1]  g_stream[0].u_reader._0477_
g_stream[0].u_reader._0549_  B  g_stream[0].u_reader.ready_q[1]  g_stream[0].u_reader._0477_
g_stream[0].u_reader._0506_  A  g_stream[0].u_reader.ready_q[1]  g_stream[0].u_reader._0477_
g_stream[0].u_reader._0590_  A  g_stream[0].u_reader.ready_q[2]  g_stream[0].u_reader._0478_
g_stream[0].u_reader._0581_  C  g_stream[0].u_reader.ready_q[2]  g_stream[0].u_reader._0478_
g_stream[0].u_reader._0505_  A  g_stream[0].u_reader.ready_q[2]  g_stream[0].u_reader._0478_
g_stream[0].u_reader._0579_  A  g_stream[0].u_reader.ready_q[3]  g_stream[0].u_reader._0479_
g_stream[0].u_reader._0505_  B  g_stream[0].u_reader.ready_q[3]  g_stream[0].u_reader._0479_
g_stream[0].u_reader._0604_  A  g_stream[0].u_reader.ready_q[4]  g_stream[0].u_reader._0480_
g_stream[0].u_reader._0589_  A1  g_stream[0].u_reader.ready_q[4]  g_stream[0].u_reader._0480_
g_stream[0].u_reader._0550_  B  g_stream[0].u_reader.ready_q[4]  g_stream[0].u_reader._0480_
g_stream[0].u_reader._0511_  A  g_stream[0].u_reader.ready_q[4]  g_stream[0].u_reader._0480_
g_stream[0].u_reader._0604_  B  g_stream[0].u_reader.ready_q[5]  g_stream[0].u_reader._0481_
g_stream[0].u_reader._0588_  B1  g_stream[0].u_reader.ready_q[5]  g_stream[0].u_reader._0481_
g_stream[0].u_reader._0563_  C  g_stream[0].u_reader.ready_q[5]  g_stream[0].u_reader._0481_
g_stream[0].u_reader._0511_  B  g_stream[0].u_reader.ready_q[5]  g_stream[0].u_reader._0481_
g_stream[0].u_reader._0508_  A  g_stream[0].u_reader.ready_q[6]  g_stream[0].u_reader._0482_
g_stream[0].u_reader._0566_  B  g_stream[0].u_reader.ready_q[7]  g_stream[0].u_reader._0483_
g_stream[0].u_reader._0509_  A  g_stream[0].u_reader.ready_q[7]  g_stream[0].u_reader._0483_
g_stream[0].u_reader._0587_  A1  g_stream[0].u_reader.ready_q[8]  g_stream[0].u_reader._0484_
g_stream[0].u_reader._0558_  B  g_stream[0].u_reader.ready_q[8]  g_stream[0].u_reader._0484_
g_stream[0].u_reader._0529_  D  g_stream[0].u_reader.ready_q[8]  g_stream[0].u_reader._0484_
g_stream[0].u_reader._0512_  A  g_stream[0].u_reader.ready_q[8]  g_stream[0].u_reader._0484_
g_stream[0].u_reader._0586_  B1  g_stream[0].u_reader.ready_q[9]  g_stream[0].u_reader._0485_
g_stream[0].u_reader._0557_  B  g_stream[0].u_reader.ready_q[9]  g_stream[0].u_reader._0485_
g_stream[0].u_reader._0529_  B  g_stream[0].u_reader.ready_q[9]  g_stream[0].u_reader._0485_
g_stream[0].u_reader._0512_  B  g_stream[0].u_reader.ready_q[9]  g_stream[0].u_reader._0485_
g_stream[0].u_reader._0516_  A  g_stream[0].u_reader.ready_q[10]  g_stream[0].u_reader._0486_
g_stream[0].u_reader._0517_  A  g_stream[0].u_reader.ready_q[11]  g_stream[0].u_reader._0487_
g_stream[0].u_reader._0585_  A1  g_stream[0].u_reader.ready_q[12]  g_stream[0].u_reader._0488_
g_stream[0].u_reader._0572_  B1  g_stream[0].u_reader.ready_q[12]  g_stream[0].u_reader._0488_
g_stream[0].u_reader._0513_  A  g_stream[0].u_reader.ready_q[12]  g_stream[0].u_reader._0488_
g_stream[0].u_reader._0584_  B1  g_stream[0].u_reader.ready_q[13]  g_stream[0].u_reader._0489_
g_stream[0].u_reader._0571_  B1  g_stream[0].u_reader.ready_q[13]  g_stream[0].u_reader._0489_
g_stream[0].u_reader._0513_  B  g_stream[0].u_reader.ready_q[13]  g_stream[0].u_reader._0489_
g_stream[0].u_reader._0518_  A1  g_stream[0].u_reader.ready_q[14]  g_stream[0].u_reader._0490_
g_stream[0].u_reader._0514_  A  g_stream[0].u_reader.ready_q[14]  g_stream[0].u_reader._0490_
g_stream[0].u_reader._0584_  A2  g_stream[0].u_reader.ready_q[15]  g_stream[0].u_reader._0491_
g_stream[0].u_reader._0576_  B  g_stream[0].u_reader.ready_q[15]  g_stream[0].u_reader._0491_
g_stream[0].u_reader._0518_  A2  g_stream[0].u_reader.ready_q[15]  g_stream[0].u_reader._0491_
g_stream[0].u_reader._0515_  A_N  g_stream[0].u_reader.ready_q[15]  g_stream[0].u_reader._0491_

# any_ready: the inverse of g_stream[0].u_reader._0036_, the NOR of the ready bits
spare_39_inv_0  Y  -  eco_s0_any_ready
spare_39_inv_0  A  spare_39_lo_1  g_stream[0].u_reader._0036_

# Idle and ready: ~(frame_idle & any_ready)
spare_24_nand2_1  Y  -  eco_s0_idle_ready
spare_24_nand2_1  A  spare_24_lo_0  _05312_
spare_24_nand2_1  B  spare_24_lo_0  eco_s0_any_ready

# Offer to the builder: frame_valid & idle_ready
spare_24_and2_0  X  -  eco_s0_offer_valid
spare_24_and2_0  A  spare_24_lo_1  _05313_
spare_24_and2_0  B  spare_24_lo_1  eco_s0_idle_ready
load_slew165253  A  _05313_  eco_s0_offer_valid

# Frame ready to the reader: frame_ready & idle_ready
spare_16_and2_0  X  -  eco_s0_frame_ready
spare_16_and2_0  A  spare_16_lo_1  net167435
spare_16_and2_0  B  spare_16_lo_1  eco_s0_idle_ready
load_slew167452  A  net167435  eco_s0_frame_ready

# Stream 1

# ready_q loads onto the flops' D nets (vc_ready), scan data stays
g_stream[1].u_reader._0630_  B  g_stream[1].u_reader.ready_q[0]  g_stream[1].u_reader._0501_
g_stream[1].u_reader._0615_  A  g_stream[1].u_reader.ready_q[0]  g_stream[1].u_reader._0501_
g_stream[1].u_reader._0522_  A  g_stream[1].u_reader.ready_q[0]  g_stream[1].u_reader._0501_
g_stream[1].u_reader._0630_  A  g_stream[1].u_reader.ready_q[1]  g_stream[1].u_reader._0486_
g_stream[1].u_reader._0614_  B1  g_stream[1].u_reader.ready_q[1]  g_stream[1].u_reader._0486_
g_stream[1].u_reader._0570_  C  g_stream[1].u_reader.ready_q[1]  g_stream[1].u_reader._0486_
g_stream[1].u_reader._0522_  B  g_stream[1].u_reader.ready_q[1]  g_stream[1].u_reader._0486_
g_stream[1].u_reader._0613_  A  g_stream[1].u_reader.ready_q[2]  g_stream[1].u_reader._0487_
g_stream[1].u_reader._0604_  C  g_stream[1].u_reader.ready_q[2]  g_stream[1].u_reader._0487_
g_stream[1].u_reader._0522_  C  g_stream[1].u_reader.ready_q[2]  g_stream[1].u_reader._0487_
g_stream[1].u_reader._0602_  A  g_stream[1].u_reader.ready_q[3]  g_stream[1].u_reader._0488_
g_stream[1].u_reader._0522_  D  g_stream[1].u_reader.ready_q[3]  g_stream[1].u_reader._0488_
g_stream[1].u_reader._0612_  A1  g_stream[1].u_reader.ready_q[4]  g_stream[1].u_reader._0489_
g_stream[1].u_reader._0571_  B  g_stream[1].u_reader.ready_q[4]  g_stream[1].u_reader._0489_
g_stream[1].u_reader._0520_  A  g_stream[1].u_reader.ready_q[4]  g_stream[1].u_reader._0489_
g_stream[1].u_reader._0611_  B1  g_stream[1].u_reader.ready_q[5]  g_stream[1].u_reader._0490_
g_stream[1].u_reader._0585_  C  g_stream[1].u_reader.ready_q[5]  g_stream[1].u_reader._0490_
g_stream[1].u_reader._0520_  B  g_stream[1].u_reader.ready_q[5]  g_stream[1].u_reader._0490_
g_stream[1].u_reader._0517_  A  g_stream[1].u_reader.ready_q[6]  g_stream[1].u_reader._0491_
g_stream[1].u_reader._0588_  B  g_stream[1].u_reader.ready_q[7]  g_stream[1].u_reader._0492_
g_stream[1].u_reader._0518_  A  g_stream[1].u_reader.ready_q[7]  g_stream[1].u_reader._0492_
g_stream[1].u_reader._0610_  A1  g_stream[1].u_reader.ready_q[8]  g_stream[1].u_reader._0493_
g_stream[1].u_reader._0579_  B  g_stream[1].u_reader.ready_q[8]  g_stream[1].u_reader._0493_
g_stream[1].u_reader._0525_  B  g_stream[1].u_reader.ready_q[8]  g_stream[1].u_reader._0493_
g_stream[1].u_reader._0609_  B1  g_stream[1].u_reader.ready_q[9]  g_stream[1].u_reader._0494_
g_stream[1].u_reader._0578_  B  g_stream[1].u_reader.ready_q[9]  g_stream[1].u_reader._0494_
g_stream[1].u_reader._0525_  A  g_stream[1].u_reader.ready_q[9]  g_stream[1].u_reader._0494_
g_stream[1].u_reader._0582_  A  g_stream[1].u_reader.ready_q[10]  g_stream[1].u_reader._0495_
g_stream[1].u_reader._0524_  A  g_stream[1].u_reader.ready_q[10]  g_stream[1].u_reader._0495_
g_stream[1].u_reader._0590_  A  g_stream[1].u_reader.ready_q[11]  g_stream[1].u_reader._0496_
g_stream[1].u_reader._0524_  B  g_stream[1].u_reader.ready_q[11]  g_stream[1].u_reader._0496_
g_stream[1].u_reader._0608_  A1  g_stream[1].u_reader.ready_q[12]  g_stream[1].u_reader._0497_
g_stream[1].u_reader._0595_  B1  g_stream[1].u_reader.ready_q[12]  g_stream[1].u_reader._0497_
g_stream[1].u_reader._0527_  A  g_stream[1].u_reader.ready_q[12]  g_stream[1].u_reader._0497_
g_stream[1].u_reader._0607_  B1  g_stream[1].u_reader.ready_q[13]  g_stream[1].u_reader._0498_
g_stream[1].u_reader._0594_  B1  g_stream[1].u_reader.ready_q[13]  g_stream[1].u_reader._0498_
g_stream[1].u_reader._0527_  B  g_stream[1].u_reader.ready_q[13]  g_stream[1].u_reader._0498_
g_stream[1].u_reader._0626_  A1  g_stream[1].u_reader.ready_q[14]  g_stream[1].u_reader._0499_
g_stream[1].u_reader._0528_  A  g_stream[1].u_reader.ready_q[14]  g_stream[1].u_reader._0499_
g_stream[1].u_reader._0626_  A2  g_stream[1].u_reader.ready_q[15]  g_stream[1].u_reader._0500_
g_stream[1].u_reader._0607_  A2  g_stream[1].u_reader.ready_q[15]  g_stream[1].u_reader._0500_
g_stream[1].u_reader._0599_  B  g_stream[1].u_reader.ready_q[15]  g_stream[1].u_reader._0500_
g_stream[1].u_reader._0542_  A_N  g_stream[1].u_reader.ready_q[15]  g_stream[1].u_reader._0500_
g_stream[1].u_reader._0530_  B  g_stream[1].u_reader.ready_q[15]  g_stream[1].u_reader._0500_

# Idle and ready: ~(frame_idle & any_ready), any_ready found as net167682
spare_49_nand2_1  Y  -  eco_s1_idle_ready
spare_49_nand2_1  A  spare_49_lo_0  _07640_
spare_49_nand2_1  B  spare_49_lo_0  net167682

# Offer to the builder: frame_valid & idle_ready
spare_39_and2_1  X  -  eco_s1_offer_valid
spare_39_and2_1  A  spare_39_lo_1  _05326_
spare_39_and2_1  B  spare_39_lo_1  eco_s1_idle_ready
load_slew165254  A  _05326_  eco_s1_offer_valid

# frame_ready: the inverse of net167605
spare_39_inv_1  Y  -  eco_s1_builder_ready
spare_39_inv_1  A  spare_39_lo_1  net167605

# Loads of ~frame_ready in the reader: ~(frame_ready & idle_ready)
spare_39_nand2_0  Y  -  eco_s1_frame_ready_n
spare_39_nand2_0  A  spare_39_lo_0  eco_s1_builder_ready
spare_39_nand2_0  B  spare_39_lo_0  eco_s1_idle_ready
g_stream[1].u_reader._0538_  A  net167605  eco_s1_frame_ready_n
g_stream[1].u_reader._0550_  B  net167605  eco_s1_frame_ready_n
g_stream[1].u_reader._0564_  A  net167605  eco_s1_frame_ready_n

# Stream 2

# ready_q loads onto the flops' D nets (vc_ready), scan data stays
g_stream[2].u_reader._0634_  A  g_stream[2].u_reader.ready_q[0]  g_stream[2].u_reader._0505_
g_stream[2].u_reader._0522_  B  g_stream[2].u_reader.ready_q[0]  g_stream[2].u_reader._0505_
g_stream[2].u_reader._0633_  B1  g_stream[2].u_reader.ready_q[1]  g_stream[2].u_reader._0490_
g_stream[2].u_reader._0558_  B  g_stream[2].u_reader.ready_q[1]  g_stream[2].u_reader._0490_
g_stream[2].u_reader._0522_  A  g_stream[2].u_reader.ready_q[1]  g_stream[2].u_reader._0490_
g_stream[2].u_reader._0632_  A  g_stream[2].u_reader.ready_q[2]  g_stream[2].u_reader._0491_
g_stream[2].u_reader._0583_  C  g_stream[2].u_reader.ready_q[2]  g_stream[2].u_reader._0491_
g_stream[2].u_reader._0523_  A  g_stream[2].u_reader.ready_q[2]  g_stream[2].u_reader._0491_
g_stream[2].u_reader._0581_  A  g_stream[2].u_reader.ready_q[3]  net179996
g_stream[2].u_reader._0523_  B  g_stream[2].u_reader.ready_q[3]  net179996
g_stream[2].u_reader._0631_  A1  g_stream[2].u_reader.ready_q[4]  g_stream[2].u_reader._0493_
g_stream[2].u_reader._0548_  B  g_stream[2].u_reader.ready_q[4]  g_stream[2].u_reader._0493_
g_stream[2].u_reader._0525_  A  g_stream[2].u_reader.ready_q[4]  g_stream[2].u_reader._0493_
g_stream[2].u_reader._0630_  B1  g_stream[2].u_reader.ready_q[5]  g_stream[2].u_reader._0494_
g_stream[2].u_reader._0568_  C  g_stream[2].u_reader.ready_q[5]  g_stream[2].u_reader._0494_
g_stream[2].u_reader._0525_  B  g_stream[2].u_reader.ready_q[5]  g_stream[2].u_reader._0494_
g_stream[2].u_reader._0527_  A  g_stream[2].u_reader.ready_q[6]  g_stream[2].u_reader._0495_
g_stream[2].u_reader._0570_  B  g_stream[2].u_reader.ready_q[7]  g_stream[2].u_reader._0496_
g_stream[2].u_reader._0526_  A  g_stream[2].u_reader.ready_q[7]  g_stream[2].u_reader._0496_
g_stream[2].u_reader._0629_  A1  g_stream[2].u_reader.ready_q[8]  g_stream[2].u_reader._0497_
g_stream[2].u_reader._0556_  B  g_stream[2].u_reader.ready_q[8]  g_stream[2].u_reader._0497_
g_stream[2].u_reader._0519_  A  g_stream[2].u_reader.ready_q[8]  g_stream[2].u_reader._0497_
g_stream[2].u_reader._0628_  B1  g_stream[2].u_reader.ready_q[9]  g_stream[2].u_reader._0498_
g_stream[2].u_reader._0555_  B  g_stream[2].u_reader.ready_q[9]  g_stream[2].u_reader._0498_
g_stream[2].u_reader._0519_  B  g_stream[2].u_reader.ready_q[9]  g_stream[2].u_reader._0498_
g_stream[2].u_reader._0560_  A  g_stream[2].u_reader.ready_q[10]  g_stream[2].u_reader._0499_
g_stream[2].u_reader._0520_  A  g_stream[2].u_reader.ready_q[10]  g_stream[2].u_reader._0499_
g_stream[2].u_reader._0562_  A  g_stream[2].u_reader.ready_q[11]  g_stream[2].u_reader._0500_
g_stream[2].u_reader._0520_  B  g_stream[2].u_reader.ready_q[11]  g_stream[2].u_reader._0500_
g_stream[2].u_reader._0627_  A1  g_stream[2].u_reader.ready_q[12]  g_stream[2].u_reader._0501_
g_stream[2].u_reader._0578_  B1  g_stream[2].u_reader.ready_q[12]  g_stream[2].u_reader._0501_
g_stream[2].u_reader._0541_  A  g_stream[2].u_reader.ready_q[12]  g_stream[2].u_reader._0501_
g_stream[2].u_reader._0529_  A  g_stream[2].u_reader.ready_q[12]  g_stream[2].u_reader._0501_
g_stream[2].u_reader._0626_  B1  g_stream[2].u_reader.ready_q[13]  g_stream[2].u_reader._0502_
g_stream[2].u_reader._0577_  B1  g_stream[2].u_reader.ready_q[13]  g_stream[2].u_reader._0502_
g_stream[2].u_reader._0541_  B  g_stream[2].u_reader.ready_q[13]  g_stream[2].u_reader._0502_
g_stream[2].u_reader._0529_  B  g_stream[2].u_reader.ready_q[13]  g_stream[2].u_reader._0502_
g_stream[2].u_reader._0644_  A1  g_stream[2].u_reader.ready_q[14]  g_stream[2].u_reader._0503_
g_stream[2].u_reader._0542_  A  g_stream[2].u_reader.ready_q[14]  g_stream[2].u_reader._0503_
g_stream[2].u_reader._0529_  D  g_stream[2].u_reader.ready_q[14]  g_stream[2].u_reader._0503_
g_stream[2].u_reader._0644_  A2  g_stream[2].u_reader.ready_q[15]  net181059
g_stream[2].u_reader._0626_  A2  g_stream[2].u_reader.ready_q[15]  net181059
g_stream[2].u_reader._0575_  A  g_stream[2].u_reader.ready_q[15]  net181059
g_stream[2].u_reader._0529_  C  g_stream[2].u_reader.ready_q[15]  net181059

# Idle and ready: ~(frame_idle & any_ready), any_ready found as g_stream[2].u_reader._0021_
spare_36_nand2_0  Y  -  eco_s2_idle_ready
spare_36_nand2_0  A  spare_36_lo_0  _05299_
spare_36_nand2_0  B  spare_36_lo_0  g_stream[2].u_reader._0021_

# Offer to the builder: frame_valid & idle_ready
spare_37_and2_1  X  -  eco_s2_offer_valid
spare_37_and2_1  A  spare_37_lo_1  net165233
spare_37_and2_1  B  spare_37_lo_1  eco_s2_idle_ready
g_stream[2].u_builder._1266_  B  net165233  eco_s2_offer_valid

# Frame ready to the reader: frame_ready & idle_ready
spare_38_and2_0  X  -  eco_s2_frame_ready
spare_38_and2_0  A  spare_38_lo_1  _05616_
spare_38_and2_0  B  spare_38_lo_1  eco_s2_idle_ready
load_slew167840  A  _05616_  eco_s2_frame_ready

# Stream 3

# ready_q loads onto the flops' D nets (vc_ready), scan data stays
g_stream[3].u_reader._0603_  A  g_stream[3].u_reader.ready_q[0]  g_stream[3].u_reader._0497_
g_stream[3].u_reader._0516_  B  g_stream[3].u_reader.ready_q[0]  g_stream[3].u_reader._0497_
g_stream[3].u_reader._0602_  B1  g_stream[3].u_reader.ready_q[1]  g_stream[3].u_reader._0482_
g_stream[3].u_reader._0558_  C  g_stream[3].u_reader.ready_q[1]  g_stream[3].u_reader._0482_
g_stream[3].u_reader._0516_  A  g_stream[3].u_reader.ready_q[1]  g_stream[3].u_reader._0482_
g_stream[3].u_reader._0601_  A  g_stream[3].u_reader.ready_q[2]  g_stream[3].u_reader._0483_
g_stream[3].u_reader._0592_  C  g_stream[3].u_reader.ready_q[2]  g_stream[3].u_reader._0483_
g_stream[3].u_reader._0515_  A  g_stream[3].u_reader.ready_q[2]  g_stream[3].u_reader._0483_
g_stream[3].u_reader._0590_  A  g_stream[3].u_reader.ready_q[3]  g_stream[3].u_reader._0484_
g_stream[3].u_reader._0515_  B  g_stream[3].u_reader.ready_q[3]  g_stream[3].u_reader._0484_
g_stream[3].u_reader._0600_  A1  g_stream[3].u_reader.ready_q[4]  g_stream[3].u_reader._0485_
g_stream[3].u_reader._0559_  B  g_stream[3].u_reader.ready_q[4]  g_stream[3].u_reader._0485_
g_stream[3].u_reader._0521_  A  g_stream[3].u_reader.ready_q[4]  g_stream[3].u_reader._0485_
g_stream[3].u_reader._0599_  B1  g_stream[3].u_reader.ready_q[5]  g_stream[3].u_reader._0486_
g_stream[3].u_reader._0573_  C  g_stream[3].u_reader.ready_q[5]  g_stream[3].u_reader._0486_
g_stream[3].u_reader._0521_  B  g_stream[3].u_reader.ready_q[5]  g_stream[3].u_reader._0486_
g_stream[3].u_reader._0518_  A  g_stream[3].u_reader.ready_q[6]  g_stream[3].u_reader._0487_
g_stream[3].u_reader._0519_  A  g_stream[3].u_reader.ready_q[7]  g_stream[3].u_reader._0488_
g_stream[3].u_reader._0598_  A1  g_stream[3].u_reader.ready_q[8]  g_stream[3].u_reader._0489_
g_stream[3].u_reader._0567_  B  g_stream[3].u_reader.ready_q[8]  g_stream[3].u_reader._0489_
g_stream[3].u_reader._0524_  A  g_stream[3].u_reader.ready_q[8]  g_stream[3].u_reader._0489_
g_stream[3].u_reader._0597_  B1  g_stream[3].u_reader.ready_q[9]  g_stream[3].u_reader._0490_
g_stream[3].u_reader._0566_  B  g_stream[3].u_reader.ready_q[9]  g_stream[3].u_reader._0490_
g_stream[3].u_reader._0524_  B  g_stream[3].u_reader.ready_q[9]  g_stream[3].u_reader._0490_
g_stream[3].u_reader._0570_  A  g_stream[3].u_reader.ready_q[10]  g_stream[3].u_reader._0491_
g_stream[3].u_reader._0525_  A  g_stream[3].u_reader.ready_q[10]  g_stream[3].u_reader._0491_
g_stream[3].u_reader._0577_  A  g_stream[3].u_reader.ready_q[11]  g_stream[3].u_reader._0492_
g_stream[3].u_reader._0525_  B  g_stream[3].u_reader.ready_q[11]  g_stream[3].u_reader._0492_
g_stream[3].u_reader._0596_  A1  g_stream[3].u_reader.ready_q[12]  g_stream[3].u_reader._0493_
g_stream[3].u_reader._0582_  B1  g_stream[3].u_reader.ready_q[12]  g_stream[3].u_reader._0493_
g_stream[3].u_reader._0527_  A  g_stream[3].u_reader.ready_q[12]  g_stream[3].u_reader._0493_
g_stream[3].u_reader._0595_  B1  g_stream[3].u_reader.ready_q[13]  g_stream[3].u_reader._0494_
g_stream[3].u_reader._0581_  B1  g_stream[3].u_reader.ready_q[13]  g_stream[3].u_reader._0494_
g_stream[3].u_reader._0527_  B  g_stream[3].u_reader.ready_q[13]  g_stream[3].u_reader._0494_
g_stream[3].u_reader._0614_  A1  g_stream[3].u_reader.ready_q[14]  g_stream[3].u_reader._0495_
g_stream[3].u_reader._0528_  A  g_stream[3].u_reader.ready_q[14]  g_stream[3].u_reader._0495_
g_stream[3].u_reader._0614_  A2  g_stream[3].u_reader.ready_q[15]  g_stream[3].u_reader._0496_
g_stream[3].u_reader._0595_  A2  g_stream[3].u_reader.ready_q[15]  g_stream[3].u_reader._0496_
g_stream[3].u_reader._0586_  B  g_stream[3].u_reader.ready_q[15]  g_stream[3].u_reader._0496_
g_stream[3].u_reader._0529_  A_N  g_stream[3].u_reader.ready_q[15]  g_stream[3].u_reader._0496_

# any_ready: the inverse of g_stream[3].u_reader._0031_, the NOR of the ready bits
spare_59_inv_1  Y  -  eco_s3_any_ready
spare_59_inv_1  A  spare_59_lo_1  g_stream[3].u_reader._0031_

# Idle and ready: ~(frame_idle & any_ready)
spare_45_nand2_0  Y  -  eco_s3_idle_ready
spare_45_nand2_0  A  spare_45_lo_0  _07441_
spare_45_nand2_0  B  spare_45_lo_0  eco_s3_any_ready

# Offer to the builder: frame_valid & idle_ready
spare_37_and2_0  X  -  eco_s3_offer_valid
spare_37_and2_0  A  spare_37_lo_1  _05279_
spare_37_and2_0  B  spare_37_lo_1  eco_s3_idle_ready
load_slew165233  A  _05279_  eco_s3_offer_valid

# Frame ready to the reader: frame_ready & idle_ready
spare_41_and2_0  X  -  eco_s3_frame_ready
spare_41_and2_0  A  spare_41_lo_1  net167977
spare_41_and2_0  B  spare_41_lo_1  eco_s3_idle_ready
rebuffer176981  A  net167826  eco_s3_frame_ready
g_stream[3].u_reader._0940_  A1  net167826  eco_s3_frame_ready
g_stream[3].u_reader._0538_  B  net176964  eco_s3_frame_ready

# Loads of ~frame_ready in the reader: ~(frame_ready & idle_ready)
spare_37_nand2_0  Y  -  eco_s3_frame_ready_n
spare_37_nand2_0  A  spare_37_lo_0  net176962
spare_37_nand2_0  B  spare_37_lo_0  eco_s3_idle_ready
g_stream[3].u_reader._0550_  B  net176963  eco_s3_frame_ready_n
