eco_lms_engine_* u_lms_engine
eco_axi_slave_* u_axi_slave
