# Memory test start only in the select and between sweeps: D of the start
# register is its old D and bist_mode and not running

set start [eco_register u_mbist.start_request]
set running [eco_register u_mbist.running]
set old_d [eco_net $start D]
set mode [eco_port bist_mode]
lassign [eco_spares $start {nand2 inv1 nor2}] nand inv nor

eco_connect $nand A $old_d
eco_connect $nand B $mode
eco_connect $inv A [eco_net $running QN]
eco_connect $nor A [eco_net $nand Y]
eco_connect $nor B [eco_net $inv Y]
eco_connect $start D [eco_net $nor Y]
