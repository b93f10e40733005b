# New register of the counter block, held in spare flops
register u_stats.uncorr_events[*]

# Taps are chosen nearest to the alarm registers
near u_stats.uncorr_flag

# Base signals that the new logic reads, each found by its function
tap event  u_stats.uncorr_event
tap clear  u_stats.uncorr_clear
tap reset  u_stats.rst
tap accept u_ahb.response_accept
tap word   u_stats.uncorr_read & !u_stats.engine_done

# Searched and reported, not tapped: the flag's next state equals the
# count's only while the count is 0 exactly when the flag is 0, which a
# register-by-register proof does not assume
find alarm_next !u_stats.rst & (u_stats.uncorr_event | !u_stats.uncorr_clear & u_stats.uncorr_flag)

# Next state of the new register, over the taps and its own bits
state u_stats.uncorr_events[*] event clear reset

# Response bits that take the new register under the read's select
read u_ahb.response_data[16] u_stats.uncorr_events[0] accept & word
read u_ahb.response_data[17] u_stats.uncorr_events[1] accept & word
read u_ahb.response_data[18] u_stats.uncorr_events[2] accept & word
read u_ahb.response_data[19] u_stats.uncorr_events[3] accept & word
