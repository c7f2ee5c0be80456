# Endpoints whose next state or value the ECO changes (Bimini-SDE plan, ECO 1)
register u_registers.done_enable      # IRQ_ENABLE, added
register u_registers.error_enable     # IRQ_ENABLE, added
register u_band_sequencer.irq         # irq flop, added
register u_register_port.read_hold[0] # read data of 0x018
register u_register_port.read_hold[1]
port irq                              # from the irq flop, no longer from DONE
