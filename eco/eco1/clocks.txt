# New register (name prefix)    Release register whose clock it shares
u_stats.uncorr_                 u_stats.status[0]$_DFF_P_
u_ahb.request_wdata[3]          u_ahb.request_wdata[2]$_DFFE_PP_
