# Trial of a later metal revision on the base layers of Release 1.2: metal revision 1's change file with the
# metal revision set to 2 (bit 13 to 0, bit 14 to 1). Only the B pins of the two bits' nor2 gates differ.
# Constant ones: a spare inverter whose input stays on its cluster's zero net
use spare_c18_sg13g2_inv_1_a
net mr1_one_c18
connect spare_c18_sg13g2_inv_1_a Y mr1_one_c18
use spare_c19_sg13g2_inv_1_a
net mr1_one_c19
connect spare_c19_sg13g2_inv_1_a Y mr1_one_c19
use spare_c27_sg13g2_inv_1_a
net mr1_one_c27
connect spare_c27_sg13g2_inv_1_a Y mr1_one_c27

# transfer_error = ahb_haddr > ID_ADDRESS || ... || (ahb_hwrite && (ahb_haddr[4] || ...))
# The word read of 0x10 is the one transfer that the Release 1.2 decode rejects and this one accepts:
# id_ok = haddr == 0x10 && hsize == word && !hwrite. _07652_ is a5 | hsize[2], _07656_ is low when a7 and a6 are
# 0, a1 and a0 are 0 and hsize[1:0] is 0b10.
use spare_c18_sg13g2_nor2_1_a
net mr1_upper_zero_word
disconnect spare_c18_sg13g2_nor2_1_a A
connect spare_c18_sg13g2_nor2_1_a A _07652_
disconnect spare_c18_sg13g2_nor2_1_a B
connect spare_c18_sg13g2_nor2_1_a B _07656_
connect spare_c18_sg13g2_nor2_1_a Y mr1_upper_zero_word
use spare_c18_sg13g2_nor2_1_b
net mr1_word_zero
disconnect spare_c18_sg13g2_nor2_1_b A
connect spare_c18_sg13g2_nor2_1_b A net3
disconnect spare_c18_sg13g2_nor2_1_b B
connect spare_c18_sg13g2_nor2_1_b B net4
connect spare_c18_sg13g2_nor2_1_b Y mr1_word_zero
use spare_c18_sg13g2_nand3_1_a
net mr1_id_address_n
disconnect spare_c18_sg13g2_nand3_1_a A
connect spare_c18_sg13g2_nand3_1_a A mr1_upper_zero_word
disconnect spare_c18_sg13g2_nand3_1_a B
connect spare_c18_sg13g2_nand3_1_a B mr1_word_zero
disconnect spare_c18_sg13g2_nand3_1_a C
connect spare_c18_sg13g2_nand3_1_a C net5
connect spare_c18_sg13g2_nand3_1_a Y mr1_id_address_n
use spare_c18_sg13g2_o21ai_1_a
net mr1_id_ok
disconnect spare_c18_sg13g2_o21ai_1_a A1
connect spare_c18_sg13g2_o21ai_1_a A1 mr1_id_address_n
disconnect spare_c18_sg13g2_o21ai_1_a A2
connect spare_c18_sg13g2_o21ai_1_a A2 net38
disconnect spare_c18_sg13g2_o21ai_1_a B1
connect spare_c18_sg13g2_o21ai_1_a B1 mr1_one_c18
connect spare_c18_sg13g2_o21ai_1_a Y mr1_id_ok

# id_phase <= transfer && !transfer_error && !ahb_hwrite && ahb_haddr[4]
# _07646_ is !transfer; A1 stays on the cluster's zero net.
use spare_c18_sg13g2_mux2_1_a
net mr1_id_phase_next
disconnect spare_c18_sg13g2_mux2_1_a A0
connect spare_c18_sg13g2_mux2_1_a A0 mr1_id_ok
disconnect spare_c18_sg13g2_mux2_1_a S
connect spare_c18_sg13g2_mux2_1_a S _07646_
connect spare_c18_sg13g2_mux2_1_a X mr1_id_phase_next

# The id_phase register: a spare flip-flop of the hclk tree, on the reset of the slave's registers, and in the scan
# chain between read_phase_reg and height[0]_reg
use spare_c18_sg13g2_sdfrbpq_1_b
net mr1_id_phase
disconnect spare_c18_sg13g2_sdfrbpq_1_b D
connect spare_c18_sg13g2_sdfrbpq_1_b D mr1_id_phase_next
disconnect spare_c18_sg13g2_sdfrbpq_1_b RESET_B
connect spare_c18_sg13g2_sdfrbpq_1_b RESET_B net5678
disconnect spare_c18_sg13g2_sdfrbpq_1_b SCE
connect spare_c18_sg13g2_sdfrbpq_1_b SCE net5281
disconnect spare_c18_sg13g2_sdfrbpq_1_b SCD
connect spare_c18_sg13g2_sdfrbpq_1_b SCD u_ahb_slave.read_phase
connect spare_c18_sg13g2_sdfrbpq_1_b Q mr1_id_phase
disconnect u_ahb_slave.height[0]_reg SCD
connect u_ahb_slave.height[0]_reg SCD mr1_id_phase

# error_first <= transfer && transfer_error
# _00005_ is the Release 1.2 term, transfer && (old transfer_error). The ID read is the only transfer that it
# holds and the new term does not, and it implies _00005_, so the new term is _00005_ xor id_phase's next state.
use spare_c18_sg13g2_xnor2_1_a
net mr1_error_first_next_n
disconnect spare_c18_sg13g2_xnor2_1_a A
connect spare_c18_sg13g2_xnor2_1_a A _00005_
disconnect spare_c18_sg13g2_xnor2_1_a B
connect spare_c18_sg13g2_xnor2_1_a B mr1_id_phase_next
connect spare_c18_sg13g2_xnor2_1_a Y mr1_error_first_next_n
use spare_c18_sg13g2_nand2_1_a
net mr1_error_first_next
disconnect spare_c18_sg13g2_nand2_1_a A
connect spare_c18_sg13g2_nand2_1_a A mr1_error_first_next_n
disconnect spare_c18_sg13g2_nand2_1_a B
connect spare_c18_sg13g2_nand2_1_a B mr1_one_c18
connect spare_c18_sg13g2_nand2_1_a Y mr1_error_first_next
disconnect u_ahb_slave.error_first_reg D
connect u_ahb_slave.error_first_reg D mr1_error_first_next

# ahb_hrdata = ahb_hrdata | {PART_NUMBER, BASE_REVISION, metal_revision, 13'd0} when id_phase
# PART_NUMBER 0x51 sets bits 30, 28 and 24, BASE_REVISION 0x12 bits 20 and 17. Bits 24, 20 and 17 end in an
# o21ai whose B1 is nand2(status select, status bit): an a21oi with id_phase as its third input takes that nand2's
# place. Bits 30 and 28 end in a nor2b (status select and status bit): a mux2 after it gives 1 when id_phase is set.
use spare_c18_sg13g2_a21oi_1_a
net mr1_bit24_status_n
disconnect spare_c18_sg13g2_a21oi_1_a A1
connect spare_c18_sg13g2_a21oi_1_a A1 net4825
disconnect spare_c18_sg13g2_a21oi_1_a A2
connect spare_c18_sg13g2_a21oi_1_a A2 u_ahb_slave.status[10]
disconnect spare_c18_sg13g2_a21oi_1_a B1
connect spare_c18_sg13g2_a21oi_1_a B1 mr1_id_phase
connect spare_c18_sg13g2_a21oi_1_a Y mr1_bit24_status_n
disconnect _11170_ B1
connect _11170_ B1 mr1_bit24_status_n
use spare_c19_sg13g2_a21oi_1_a
net mr1_bit20_status_n
disconnect spare_c19_sg13g2_a21oi_1_a A1
connect spare_c19_sg13g2_a21oi_1_a A1 _01422_
disconnect spare_c19_sg13g2_a21oi_1_a A2
connect spare_c19_sg13g2_a21oi_1_a A2 u_ahb_slave.status[6]
disconnect spare_c19_sg13g2_a21oi_1_a B1
connect spare_c19_sg13g2_a21oi_1_a B1 mr1_id_phase
connect spare_c19_sg13g2_a21oi_1_a Y mr1_bit20_status_n
disconnect _11179_ B1
connect _11179_ B1 mr1_bit20_status_n
use spare_c27_sg13g2_a21oi_1_a
net mr1_bit17_status_n
disconnect spare_c27_sg13g2_a21oi_1_a A1
connect spare_c27_sg13g2_a21oi_1_a A1 _01422_
disconnect spare_c27_sg13g2_a21oi_1_a A2
connect spare_c27_sg13g2_a21oi_1_a A2 u_ahb_slave.status[3]
disconnect spare_c27_sg13g2_a21oi_1_a B1
connect spare_c27_sg13g2_a21oi_1_a B1 mr1_id_phase
connect spare_c27_sg13g2_a21oi_1_a Y mr1_bit17_status_n
disconnect _11188_ B1
connect _11188_ B1 mr1_bit17_status_n
use spare_c19_sg13g2_mux2_1_a
net mr1_bit30
disconnect spare_c19_sg13g2_mux2_1_a A0
connect spare_c19_sg13g2_mux2_1_a A0 net84
disconnect spare_c19_sg13g2_mux2_1_a A1
connect spare_c19_sg13g2_mux2_1_a A1 mr1_one_c19
disconnect spare_c19_sg13g2_mux2_1_a S
connect spare_c19_sg13g2_mux2_1_a S mr1_id_phase
connect spare_c19_sg13g2_mux2_1_a X mr1_bit30
disconnect output84 A
connect output84 A mr1_bit30
use spare_c27_sg13g2_mux2_1_a
net mr1_bit28
disconnect spare_c27_sg13g2_mux2_1_a A0
connect spare_c27_sg13g2_mux2_1_a A0 net81
disconnect spare_c27_sg13g2_mux2_1_a A1
connect spare_c27_sg13g2_mux2_1_a A1 mr1_one_c27
disconnect spare_c27_sg13g2_mux2_1_a S
connect spare_c27_sg13g2_mux2_1_a S mr1_id_phase
connect spare_c27_sg13g2_mux2_1_a X mr1_bit28
disconnect output81 A
connect output81 A mr1_bit28
# The old bit's wire out to c27 breaks the antenna rule on Metal3 at the mux2's A0 (ratio 203.9 against 200), so
# the cluster's spare diode joins it there.
use spare_c27_sg13g2_antennanp_a
disconnect spare_c27_sg13g2_antennanp_a A
connect spare_c27_sg13g2_antennanp_a A net81

# metal_revision: bit = id_phase && constant, as nor2(!id_phase, constant inverted). Each bit's B input is its
# constant: a zero net gives 1 and the cluster's one net gives 0, so a later revision moves that one pin.
use spare_c18_sg13g2_inv_1_b
net mr1_id_phase_n
disconnect spare_c18_sg13g2_inv_1_b A
connect spare_c18_sg13g2_inv_1_b A mr1_id_phase
connect spare_c18_sg13g2_inv_1_b Y mr1_id_phase_n
# metal_revision[0] = 0: ahb_hrdata[13]; B moves to the cluster's one net
use spare_c19_sg13g2_nor2_1_a
net mr1_bit13
disconnect spare_c19_sg13g2_nor2_1_a A
connect spare_c19_sg13g2_nor2_1_a A mr1_id_phase_n
disconnect spare_c19_sg13g2_nor2_1_a B
connect spare_c19_sg13g2_nor2_1_a B mr1_one_c19
connect spare_c19_sg13g2_nor2_1_a Y mr1_bit13
disconnect port_ahb_hrdata_13__buffer5685 A
connect port_ahb_hrdata_13__buffer5685 A mr1_bit13
# metal_revision[1] = 1: ahb_hrdata[14]; B stays on its zero net
use spare_c19_sg13g2_nor2_1_b
net mr1_bit14
disconnect spare_c19_sg13g2_nor2_1_b A
connect spare_c19_sg13g2_nor2_1_b A mr1_id_phase_n
connect spare_c19_sg13g2_nor2_1_b Y mr1_bit14
disconnect port_ahb_hrdata_14__buffer5686 A
connect port_ahb_hrdata_14__buffer5686 A mr1_bit14
# metal_revision[2] = 0 (u_metal_revision_2, tielo): ahb_hrdata[15]
use spare_c27_sg13g2_nor2_1_a
net mr1_bit15
disconnect spare_c27_sg13g2_nor2_1_a A
connect spare_c27_sg13g2_nor2_1_a A mr1_id_phase_n
disconnect spare_c27_sg13g2_nor2_1_a B
connect spare_c27_sg13g2_nor2_1_a B mr1_one_c27
connect spare_c27_sg13g2_nor2_1_a Y mr1_bit15
disconnect port_ahb_hrdata_15__buffer5687 A
connect port_ahb_hrdata_15__buffer5687 A mr1_bit15
