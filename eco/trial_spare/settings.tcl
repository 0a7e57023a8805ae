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
set spare_prefix eco_trial
set spare_reports trial
