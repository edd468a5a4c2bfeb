# Spare-cell map of ECO 2
# Each line builds one piece of the patched logic from a spare of the named kind. Nets that release 1.2's
# final netlist has keep their names; the others are new. flow/eco_spares.py checks the map against the
# patched RTL's netlist, and the ECO stage binds each line to a free spare near its loads.

# New registers: the spare scan flop, the register of the patched RTL that it holds, and its D and QN nets
flop  status  u_regs.irq_status[5]$_SDFF_PP0_  status_d  status_n
flop  enable  u_regs.irq_enable[5]$_SDFF_PP0_  enable_d  enable_n

# Write data bit 5, from the inverted copy that the read mux already has
gate  write_data    inv    write_data     A=_11351_

# FULL event: bit 7 of the snapshot's record count (_11137_) and not of the previous one (_08589_)
gate  event_n       nand2  event_n        A=_11137_ B=_08589_

# Status: kept unless cleared by a write to IRQ_STATUS (_11108_ selects it), set by the event, reset
gate  keep_n        ao22   keep_n         A1=_11108_ A2=write_data B1=status_n B2=status_n
gate  status_next   nand2  status_next    A=event_n B=keep_n
gate  status_reset  aoi21  status_d       A1=event_n A2=keep_n B=net2768

# Enable: written by a write to IRQ_ENABLE (_11085_ selects it), else kept, reset
gate  enable_keep   nor2   enable_keep    A=_11085_ B=enable_n
gate  enable_next   aoi21  enable_next_n  A1=_11085_ A2=write_data B=enable_keep
gate  enable_reset  nor2   enable_d       A=enable_next_n B=net2768
gate  enable_true   inv    enable_next    A=enable_next_n

# Interrupt: the old next state of irq (the complement is _46068_) or both new bits
gate  irq_old       inv    irq_old        A=_46068_
gate  irq_next_n    oai22  irq_next_n     A1=irq_old A2=status_d B1=irq_old B2=enable_d
rewire _77791_ A irq_next_n

# Read data bit 5 of IRQ_ENABLE and IRQ_STATUS: _11088_ and _11110_ load a read of word 1 and word 2 into the
# read data register, whose input ANDs the read mux's OR (_11386_) with a select that such a load implies
gate  read_select   ao22   read_select    A1=_11088_ A2=enable_next B1=_11110_ B2=status_next
gate  read_n        nor2   read_n         A=_11386_ B=read_select
gate  read          inv    read           A=read_n
rewire _47657_ A2 read
rewire _47657_ A3 read
