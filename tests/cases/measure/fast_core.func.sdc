# clk_core at half its period, so that the partitions' clk_core paths fail setup
set core_period 350
source [file dirname [info script]]/stand_in.func.sdc
