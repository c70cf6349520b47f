layout                build/metal_eco/ogallala_pbm.odb
signal_nets           77242
unrouted_nets         0
open_nets             1
supply_pins           385817
stray_supply_pins     0
grid                  VDD connected
grid                  VSS connected
fault                 Tie scan_enable_15 Metal1 1418.8 901.13
