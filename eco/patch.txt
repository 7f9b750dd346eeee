# READ ADDRESS 0x0FC
gate read_address_7_6 nor2 patch_read_address_7_6 A=_000163_ B=_000162_           # QN of read_address[7], [6]
gate read_outer_zero and2 patch_read_outer_zero A=_009596_ B=_009587_              # read_address[11:8], [1:0] zero
gate read_outer_n nand2 patch_read_outer_n A=patch_read_address_7_6 B=patch_read_outer_zero
gate read_inner_n nand2 patch_read_inner_n A=_009630_ B=_009604_                   # read_address[5:4], [3:2] three
gate read_revision nor2 patch_read_revision A=patch_read_outer_n B=patch_read_inner_n

# READ ERROR
gate read_issued_revision_n nand2 patch_read_issued_revision_n A=_009583_ B=patch_read_revision   # read_issued
gate read_error_next and2 patch_read_error_next A=_049079_ B=patch_read_issued_revision_n         # 2.0 next state
register u_axi_slave.read_decided_error$_DFFE_PP_ D=patch_read_error_next

# READ DATA BITS 0 AND 9
# The read error register gates the data, as in 2.0; at 0x0FC the 2.0 next state is zero whenever data loads.
gate read_load_without_error nor2 patch_read_load_without_error A=_011012_ B=_010857_  # read_data_load low, read error
gate read_revision_load and2 patch_read_revision_load A=patch_read_revision B=patch_read_load_without_error
gate read_data_0_next or2 patch_read_data_0_next A=_011014_ B=patch_read_revision_load          # 2.0 next state
gate read_data_9_next or2 patch_read_data_9_next A=_011252_ B=patch_read_revision_load          # 2.0 next state
register u_axi_slave.s_axi_rdata[0]$_DFFE_PP_ D=patch_read_data_0_next
register u_axi_slave.s_axi_rdata[9]$_DFFE_PP_ D=patch_read_data_9_next

# WRITE ADDRESS 0x0FC, DECIDED
gate write_address_7_6 nor2 patch_write_address_7_6 A=_000900_ B=_000899_         # QN of write_address[7], [6]
gate write_upper_n nand2 patch_write_upper_n A=patch_write_address_7_6 B=_008753_  # write_address[11:8] zero
gate write_inner_n nand2 patch_write_inner_n A=_008752_ B=net1549                  # write_address[5:4], [3:2] three
gate write_upper_inner nor2 patch_write_upper_inner A=patch_write_upper_n B=patch_write_inner_n
gate write_aligned_decide and2 patch_write_aligned_decide A=net1553 B=_016305_     # write_address[1:0] zero, write_decide
gate write_revision_n nand2 patch_write_revision_n A=patch_write_upper_inner B=patch_write_aligned_decide

# WRITE RESPONSE ERROR
# The next state keeps 2.0's unless the decided write is to 0x0FC, and sets on a sweep request to CONTROL
# while a sweep is busy or pending.
gate write_sweep_control and2 patch_write_sweep_control A=_008786_ B=_016334_      # CONTROL decode, sweep_request
gate write_decide_active nor2 patch_write_decide_active A=net1559 B=_008799_       # write_decide low, sweep_active low
gate write_error_next_n aoi22 patch_write_error_next_n A1=_049071_ A2=patch_write_revision_n B1=patch_write_sweep_control B2=patch_write_decide_active
gate write_error_next inv patch_write_error_next A=patch_write_error_next_n
register u_axi_slave.write_response_error$_DFFE_PP_ D=patch_write_error_next
