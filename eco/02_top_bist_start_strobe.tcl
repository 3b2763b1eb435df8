# Memory test start with the mask's strobe: D of the start request is its
# old D and axi_wstrb[0]

set start [eco_register u_csr.start_request]
set old_d [eco_net $start D]
set strobe [eco_port {axi_wstrb[0]}]
lassign [eco_spares $start {nand2 inv1}] nand inv

eco_connect $nand A $old_d
eco_connect $nand B $strobe
eco_connect $inv A [eco_net $nand Y]
eco_connect $start D [eco_net $inv Y]
