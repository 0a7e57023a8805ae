# Trial change settings

# Inverted status read
# The inputs at which the net enters the read data register's own cone move to one spare inverter, so that
# the read alone sees the net inverted. An input whose cone also reaches other registers stays.
set trial_inverted_net u_reg_bank/error_phase
set trial_read_register {u_reg_bank/access_rdata[0]}

# Register reset to 1
# The flop still resets to 0 and holds the inverse: one spare inverter before D, and one after Q for the
# functional loads. The chain keeps the flop's own Q, so shift data is unchanged.
set trial_reset_register {u_reg_bank/scratch[0]}

# Spares
set trial_inverter sg13g2_inv_2
set trial_prefix eco_trial

# A forward cone that passes more cells than this is taken to reach beyond the read data register.
set trial_cone_limit 4000

# Route
# A try whose route moves another net's wire within the reach of a claimed spare is taken back, up to this
# many tries.
set trial_route_time_limit 900
set trial_route_attempts 6
set trial_culprit_reach 2.0

# A spare passed over is replaced only by one within this much more distance to its pins in all, which
# reaches the other inverter of the same group but not another group.
set trial_detour_limit 100.0
