# Registers of release 1.1 that are new or whose next state changed, as synthesis names them
u_error_log.*
u_cfg_crossing.read_data_c_q*
u_ahb_slave.hrdata_q*
u_ahb_slave.hreadyout_q*
u_ahb_slave.hresp_q*
u_ahb_slave.state_q*
