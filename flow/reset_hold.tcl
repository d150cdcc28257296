# Hold of the reset inputs as the shift mode times them
# The functional mode drops the hold check of rst_core_n and rst_reg_n, which are asynchronous
# there (flow/aiu_func.sdc). The shift mode times them as ordinary inputs, with a least delay of
# 0 from the mean clock arrival (flow/aiu_shift.sdc), and sign-off found rst_core_n 26.5 ps
# short of hold into the first stage of its synchronizer there (runs/signoff.rst). Repair runs
# in the functional mode, so this gives it the shift mode's hold check on both inputs. Sourced
# after the functional SDC, ahead of hold repair; the setup bounds stay as they are.
foreach {port clock} {rst_core_n clk_core rst_reg_n clk_reg} {
  unset_path_exceptions -hold -from [get_ports $port]
  unset_input_delay -min -clock $clock [get_ports $port]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
}
