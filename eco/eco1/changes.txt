# Bridge, fab_clk half: the address decode maps word 3 as read-only
u_ahb.state[*]
u_ahb.hreadyout_q
u_ahb.hresp_q
u_ahb.request_toggle
gate u_ahb.request_address[0]
u_ahb.request_wdata[3]

# Bridge, core_clk half: the response of a read of word 3
u_ahb.response_data[0]
u_ahb.response_data[1]
u_ahb.response_data[2]
u_ahb.response_data[3]
u_ahb.response_data[4]
u_ahb.response_data[5]
u_ahb.response_data[6]
u_ahb.response_data[7]
u_ahb.response_data[8]
u_ahb.response_data[31]
u_ahb.response_error

# Counter block: the alarm state
u_stats.uncorr_*
