# Release 1.2: IRQ_STATUS[4] and IRQ_ENABLE[4] (a Sync copy expired without its partner) in the spare
# cells of release 1.1, wired in metal alone. Groups 38 and 39 lie 10 to 30 um from the interrupt registers,
# group 36 beside read_value[4], and group 37 between the two. The existing inverter of exec_data[4] (INVx1)
# missed the 320 ps slew limit at SS once its net also ran to group 39 (360 ps at spare_39_6/B2 in
# run head-229f7cb), so group 37 drives that wire with an inverter of its own from the register's output.
#
# Existing nets are named by a pin that they reach in the release 1.1 netlist. Where several copies of a
# signal exist, the one is taken whose wire stays on M4 and below, so that the change stays on those layers.
#   expired_n         QN of core_events_seen[2], the registered expiry event that SYNC_EXPIRED counts, inverted
#   clear_status      the W1C decode of IRQ_STATUS with byte strobe 0, shared by the clears of bits 0 to 3
#   exec_data_4_n     bit 4 of the executed write data, inverted, at its register
#   core_reset        a copy of the synchronized core reset, asserted high, beside the interrupt registers
#   enable_hold       and enable_write: the IRQ_ENABLE write decode (reset included) and its inverse
#   merged_4          bit 4 of the byte-merged write data, zero in reset
#   status_select_n   and enable_select_n: low while the pending read address selects IRQ_STATUS or IRQ_ENABLE
#   irq_low_23        the factor of the irq register's next state that is low when bit 2 or 3 is pending and enabled
#   read_load         high in the cycle in which read_value loads the selected register, a copy with one load
#   read_value_4      the next state of read_value[4] without the new bits
set eco_existing_nets {
  expired_n        {u_config.core_events_seen[2]$_DFF_P_ QN}
  clear_status     {_182812_ B2}
  exec_data_4_n    {u_config.exec_data[4]$_DFFE_PP_ QN}
  core_reset       {_182812_ C}
  enable_write     {_194762_ B1}
  enable_hold      {_194762_ A1}
  merged_4         {_169752_ Y}
  status_select_n  {_182236_ A1}
  enable_select_n  {_194356_ A1}
  irq_low_23       {_169410_ C2}
  read_load        {rebuffer3786 A}
  read_value_4     {_213133_ Y}
}

# new nets, driven by the spare cells below
set eco_new_nets {
  eco_exec_data_4 eco_irq_status_4_n eco_irq_status_4 eco_irq_status_4_next eco_irq_status_4_kept_n
  eco_irq_enable_4_n eco_irq_enable_4 eco_irq_enable_4_next
  eco_status_select eco_enable_select eco_status_read_n eco_enable_read_n eco_irq_4_read
  eco_irq_low_23_n eco_irq_low_234 eco_read_value_4_next
}

# spare cell, function, then pin and net; an existing net is given by its name above
set eco_spares {
  spare_39_7 {IRQ_STATUS[4], DFFHQNx1}
    {D eco_irq_status_4_next QN eco_irq_status_4_n}
  spare_39_6 {kept_n = status_n | clear_status & exec_data_4}
    {A1 eco_irq_status_4_n A2 eco_irq_status_4_n B1 clear_status B2 eco_exec_data_4 Y eco_irq_status_4_kept_n}
  spare_39_5 {status_next = !(core_reset | expired_n & kept_n)}
    {A1 core_reset A2 core_reset B1 expired_n B2 eco_irq_status_4_kept_n Y eco_irq_status_4_next}
  spare_39_1 {status = !status_n}
    {A eco_irq_status_4_n Y eco_irq_status_4}
  spare_39_2 {status_select = !status_select_n}
    {A status_select_n Y eco_status_select}
  spare_39_3 {status_read_n = !(status_select & status)}
    {A eco_status_select B eco_irq_status_4 Y eco_status_read_n}
  spare_39_4 {irq_low_23_n = !irq_low_23}
    {A irq_low_23 B irq_low_23 Y eco_irq_low_23_n}
  spare_38_7 {IRQ_ENABLE[4], DFFHQNx1}
    {D eco_irq_enable_4_next QN eco_irq_enable_4_n}
  spare_38_6 {enable_next = enable_hold & enable | enable_write & merged_4}
    {A1 enable_hold A2 eco_irq_enable_4 B1 enable_write B2 merged_4 Y eco_irq_enable_4_next}
  spare_38_1 {enable = !enable_n}
    {A eco_irq_enable_4_n Y eco_irq_enable_4}
  spare_38_2 {enable_select = !enable_select_n}
    {A enable_select_n Y eco_enable_select}
  spare_38_3 {enable_read_n = !(enable_select & enable)}
    {A eco_enable_select B eco_irq_enable_4 Y eco_enable_read_n}
  spare_38_5 {irq_low_234 = !(irq_low_23_n | status & enable)}
    {A1 eco_irq_low_23_n A2 eco_irq_low_23_n B1 eco_irq_status_4 B2 eco_irq_enable_4 Y eco_irq_low_234}
  spare_37_1 {exec_data_4 = !exec_data_4_n, a copy of its own for the 60 um to group 39}
    {A exec_data_4_n Y eco_exec_data_4}
  spare_37_3 {irq_4_read = !(status_read_n & enable_read_n)}
    {A eco_status_read_n B eco_enable_read_n Y eco_irq_4_read}
  spare_36_6 {read_value_4_next = read_value_4 | irq_4_read & read_load}
    {A1 read_value_4 A2 read_value_4 B1 eco_irq_4_read B2 read_load Y eco_read_value_4_next}
}

# pins of the release 1.1 netlist that move to a new net
set eco_moved_pins {
  {_169410_ C2 eco_irq_low_234}
  {u_config.read_value[4]$_DFFE_PP_ D eco_read_value_4_next}
}
