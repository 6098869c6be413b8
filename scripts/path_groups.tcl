# Path groups of the worst-path tables

# A group names its level and one or more of -from, -through and -to, each a list of pin patterns,
# port:PATTERN or clock:NAME. -modes (func unless named) and -checks (setup and hold unless named)
# narrow it, with -reason for a check left out. absent names a group that a level lacks.

# Partition ports
group wcb_bank {input ports} -from {port:st_* port:snp_* port:drain_* port:cfg_* port:dr_credit port:comp_*
  port:rst_sync_n port:bank_id*}
group wcb_bank {output ports} -to {port:st_credit port:snp_hit port:dr_* port:rpt_*}

# Read data of the five row macros into the drain register
group wcb_bank {SRAM read} -from {*u_macro/rclk}

# B1: the store's tag and epoch against every open entry, and the bypass from B2, into the B2 registers
# that carry the match and into B1's own valid bit
group wcb_bank {tag match} -from {u_tags.g_entry[*].u_entry.tag[*]*/CLK u_tags.g_entry[*].u_entry.epoch[*]*/CLK
  u_tags.g_entry[*].u_entry.state[*]*/CLK u_store.b1_payload[*]*/CLK u_store.b1_epoch[*]*/CLK
  u_store.b2_tag[*]*/CLK u_store.b2_epoch[*]*/CLK u_store.b2_valid*/CLK u_store.b2_alloc*/CLK} \
  -to {u_store.b2_onehot[*]*/D u_store.b2_entry[*]*/D u_store.b2_alloc*/D u_store.b2_first*/D u_store.b1_valid*/D}

# S1: the snoop's tag against every entry, into the hit register and the entries' urgent bits
group wcb_bank {snoop match} -from {u_snoop.key_addr[*]*/CLK u_snoop.key_valid*/CLK
  u_tags.g_entry[*].u_entry.tag[*]*/CLK u_tags.g_entry[*].u_entry.state[*]*/CLK} \
  -to {u_snoop.match_q[*]*/D u_tags.g_entry[*].u_entry.urgent*/D}

# D0 to D2: the picker, the read and the drain register
group wcb_bank {drain} -to {u_drain.*/D}

# Scan hops, from the scan inputs and to the scan outputs
group wcb_bank {scan chains} -modes {func shift} -to {*/SI port:scan_out*}

absent wcb_bank {crossbar} {top only, the bank's store inputs are the input ports above}
absent wcb_bank {snoop gather} {top only, the bank's hit register is an output port above}
absent wcb_bank {log} {top only}
absent wcb_bank {register crossing} {top only, the bank runs on clk_core alone}
absent wcb_bank {L2 output register} {top only}
absent wcb_bank {L2 write ports} {top only}

# Top ports by direction
group wcb_top {input ports} -from {port:st*_valid port:st*_op* port:st*_addr* port:st*_data* port:st*_be*
  port:snp_req_valid port:snp_req_op port:snp_req_addr* port:snp_req_txnid* port:snp_rsp_ready
  port:l2_wr*_ready port:l2_comp*_valid port:l2_comp*_txnid* port:inv*_ready
  port:cfg_req port:cfg_write port:cfg_addr* port:cfg_wdata* port:rst_core_n port:rst_cfg_n}
group wcb_top {output ports} -to {port:st*_ready port:snp_req_ready port:snp_rsp_valid port:snp_rsp_txnid*
  port:snp_rsp_pending port:l2_wr*_valid port:l2_wr*_addr* port:l2_wr*_data* port:l2_wr*_be* port:l2_wr*_txnid*
  port:l2_comp*_ready port:inv*_valid port:inv*_op* port:inv*_addr* port:cfg_ack port:cfg_rdata*}

# Read data of the two log macros into the walker
group wcb_top {SRAM read} -from {u_inv_log.g_half[*].u_ram.u_ram/clk}

absent wcb_top {tag match} {bank only, inside each copy}
absent wcb_top {snoop match} {bank only, inside each copy}

# Drain rows from each copy's drain register into its L2 arbiter, and the credits back
group wcb_top {drain} -through {u_bank*/dr_*}

# Port queue heads through the bank arbiters into the crossbar registers
group wcb_top {crossbar} -to {u_crossbar.*/D}

# Crossbar registers to the copies' store pins
group wcb_top {crossbar to banks} -to {u_bank*/st_valid u_bank*/st_urgent u_bank*/st_epoch* u_bank*/st_tag* u_bank*/st_row
  u_bank*/st_half u_bank*/st_data* u_bank*/st_be*}

# Each copy's hit register into the merge register
group wcb_top {snoop gather} -through {u_bank*/snp_hit}

# Log inserts, walker and both macros' inputs
group wcb_top {log} -to {u_inv_log.*/D u_inv_log.*/*_in*}

# Register port handshake. Every hold check across it is cut by the crossing constraints.
group wcb_top {register crossing, clk_cfg to clk_core} -checks setup -reason {hold cut by the crossing constraints} \
  -from {clock:clk_cfg} -to {clock:clk_core}
group wcb_top {register crossing, clk_core to clk_cfg} -checks setup -reason {hold cut by the crossing constraints} \
  -from {clock:clk_core} -to {clock:clk_cfg}

# Rows into the L2 arbiters' output registers, data and byte enables
group wcb_top {L2 output register} -to {u_l2_arbiter*.l2_wr_data[*]*/D u_l2_arbiter*.l2_wr_be[*]*/D}

# Output registers to the L2 write channels' data and byte-enable ports
group wcb_top {L2 write ports} -to {port:l2_wr*_data* port:l2_wr*_be*}

# AGE_LIMIT bits 3 and 4, whose next-state logic release 1.4 builds from spares
group wcb_top {AGE_LIMIT bits 3 and 4} -to {u_regs.age_limit[3]*/D u_regs.age_limit[4]*/D}

# Scan hops, from the scan inputs and to the scan outputs
group wcb_top {scan chains} -modes {func shift} -to {*/SI port:scan_out*}
