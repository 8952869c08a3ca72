# ECO 1 (receive queue enable): the logic that eco/rtl.patch adds, as gates on spare cells
#
# flow/eco1.tcl reads this list. A tap names an existing net by a pin of an existing cell; a gate
# or flop drives a new net named after its output; connect moves a pin of an existing cell to a
# new net, and move_loads moves every load of a tap to a new net. Gate types are those of the
# spare groups, with ASAP7's pin names. Only the inverted output QN of a flop exists.

set ring_flop {u_ring_node.%s$_DFFE_PP_}

# The access, as the ring node holds it for the core: write flag and data, inverted
eco_tap write_flag_n pin [format $ring_flop access_write] QN
eco_tap wdata_n0 pin [format $ring_flop "access_wdata\[0\]"] QN

# The register block: the handshake registers that decide whether an access is taken in this
# cycle (request synchronized, armed, not yet acknowledged, neither reset), its delayed reset, and
# the read data and error inputs as they are. The take signal itself arrives late (it passes the
# reset's wide buffer tree), so the write strobe is built from the registers again.
eco_tap request_n pin {u_core_regs.u_request_sync.q$_DFF_P_} QN
eco_tap armed_n pin {u_core_regs.armed$_DFFE_PP_} QN
eco_tap ack_n pin {u_core_regs.access_ack$_DFFE_PP_} QN
eco_tap ring_reset_n pin {u_core_regs.u_ring_reset_sync.q$_DFF_P_} QN
eco_tap reset_n pin {u_core_regs.reset_q$_DFF_P_} QN
for {set q 0} {$q < 8} {incr q} {
  eco_tap rdata$q pin "u_core_regs.access_rdata\[$q\]\$_DFFE_PP_" D
}
eco_tap error pin {u_core_regs.access_error$_DFFE_PP_} D

# The ingress: the queue number bits as the port's logic reads them, behind the port buffer and
# any buffers or inverter pairs that follow it
foreach bit {14 15 16} {
  eco_tap rx$bit port "rx_tuser\[$bit\]"
}

# Address match of 0x0108 (bits 8 and 3 ones, the rest zeros), made in the ring node from the
# held address, in the ring's cycle, and held with the address for the core in one spare flop on
# the address's gated clock: a balanced tree of NAND2 and NOR2 over sixteen signals that are high
# on a match
for {set bit 0} {$bit < 16} {incr bit} {
  eco_tap held_addr_n$bit pin [format $ring_flop "held_addr\[$bit\]"] QN
}
eco_gate held_one8 INV {A held_addr_n8} held_addr8
eco_gate held_one3 INV {A held_addr_n3} held_addr3
set match_inputs {held_addr_n15 held_addr_n14 held_addr_n13 held_addr_n12 held_addr_n11 held_addr_n10
                  held_addr_n9 held_addr8 held_addr_n7 held_addr_n6 held_addr_n5 held_addr_n4 held_addr3
                  held_addr_n2 held_addr_n1 held_addr_n0}
for {set i 0} {$i < 8} {incr i} {
  eco_gate match_a$i NAND2 [list A [lindex $match_inputs [expr {2 * $i}]] B [lindex $match_inputs [expr {2 * $i + 1}]]] match_a$i
}
for {set i 0} {$i < 4} {incr i} {
  eco_gate match_b$i NOR2 [list A match_a[expr {2 * $i}] B match_a[expr {2 * $i + 1}]] match_b$i
}
for {set i 0} {$i < 2} {incr i} {
  eco_gate match_c$i NAND2 [list A match_b[expr {2 * $i}] B match_b[expr {2 * $i + 1}]] match_c$i
}
eco_gate match NOR2 {A match_c0 B match_c1} held_match
eco_flop access_match "u_ring_node.access_queue_enable" held_match hit_n [format $ring_flop "access_addr\[0\]"] {} hit_n_scan
# The chain goes on from a buffer of its own, which keeps its wire off the match's path
eco_gate match_scan BUF {A hit_n} hit_n_scan
eco_gate match_buffer BUF {A hit_n} hit_n_near
eco_gate hit_inv INV {A hit_n_near} hit
# The read data inputs take the match through a buffer
eco_gate hit_buffer BUF {A hit} hit_b

# Write strobe: taken (request, armed, no acknowledge, no ring reset; the core reset needs no term,
# since it sets every bit whatever the strobe), a write and the match. The handshake registers
# are beside the register block and settle early; the write flag and the match cross from the
# ring node and enter two gates before the strobe.
eco_gate taken_a NOR2 {A request_n B armed_n} request_armed
eco_gate ack_inv INV {A ack_n} ack
eco_gate ring_reset_inv INV {A ring_reset_n} ring_reset
eco_gate taken_b NOR2 {A ack B ring_reset} idle
eco_gate taken_c NAND2 {A request_armed B idle} not_taken
eco_gate write_match NOR2 {A write_flag_n B hit_n_near} write_match
eco_gate write_match_inv INV {A write_match} no_write_match
eco_gate write_strobe NOR2 {A not_taken B no_write_match} write
for {set k 0} {$k < 4} {incr k} {
  eco_gate write_buffer$k BUF {A write} write$k
}

# The delayed reset for the bits, buffered away from its register
eco_gate reset_buffer BUF {A reset_n} keep_reset_n
eco_gate reset_inverse INV {A keep_reset_n} keep_reset

# Each enable bit: one after reset, loaded on the write, else held.
#   p = ~(write & wdata | reset)       AOI21, with the data bit inverted back from its flop
#   d = ~((write | ~q) & p)            OAI21
# Read: the bit is ORed onto the read data input on a match (AO21, beside the read data flop);
# the error input is cleared on a match. A bit's own gates go to its flop's group (the cluster
# bit$q) where that group has them; each write buffer serves two bits.
for {set q 0} {$q < 8} {incr q} {
  set pair [expr {$q / 2}]
  eco_gate data_inv$q INV [list A wdata_n$q] wdata$q
  eco_gate hold$q AOI21 [list A1 write$pair A2 wdata$q B keep_reset] keep$q bit$q
  eco_gate next$q OAI21 [list A1 write$pair A2 enable_n$q B keep$q] next$q bit$q
  eco_flop enable$q "u_core_regs.queue_enable\[$q\]" next$q enable_n$q {u_core_regs.reset_q$_DFF_P_} bit$q
  eco_gate enable_inv$q INV [list A enable_n$q] enable$q
  eco_gate read$q AO21 [list A1 hit_b A2 enable$q B rdata$q] rdata_new$q
  eco_connect "u_core_regs.access_rdata\[$q\]\$_DFFE_PP_" D rdata_new$q
  # The inverted bit travels 100 um to the ingress select through two buffers
  eco_gate enable_buffer$q BUF [list A enable_n$q] enable_mid_n$q bit$q
  eco_gate enable_repeater$q BUF [list A enable_mid_n$q] enable_far_n$q
}
# Write data bits 7:1. The released register block reads bit 0 alone, so synthesis kept only bit
# 0 of the ring node's held and access data. Two spare flops a bit bring them back, each on the
# gated clock of its register's bit 0, from the frame's data bit behind the ring port's buffers.
for {set k 1} {$k < 8} {incr k} {
  eco_tap frame$k port "ring_in_data\[$k\]"
  # A buffer keeps the port's hold margin at the new flop, which the port's own path does not give
  eco_gate frame_delay$k BUF [list A frame$k] frame_late$k
  eco_flop held$k "u_ring_node.held_data\[$k\]" frame_late$k held_n$k [format $ring_flop "held_data\[0\]"]
  eco_gate held_inv$k INV [list A held_n$k] held$k
  eco_flop wdata$k "u_ring_node.access_wdata\[$k\]" held$k wdata_n$k [format $ring_flop "access_wdata\[0\]"]
}

eco_gate error_inv INV {A error} error_n
eco_gate error_clear NOR2 {A error_n B hit} error_new
eco_connect {u_core_regs.access_error$_DFFE_PP_} D error_new

# Ingress: the inverted enable of the port's queue, selected by rx_tuser[16:14] (AO22 with the
# select's complement is the 2:1 mux). The mark on bit 18 (queue number bit 4) is made at the two
# skid buffer registers' inputs, where the port's bit 18 reaches them, so that the select adds
# one gate there instead of passing the registers' input selects:
#   spare_beat[18]: next = s & rx | x & s | y & rx (y loads from the port, x keeps s), so with
#     the mark on rx the next value gains off & (s | y)
#   head_beat[18]: next = p & h | z & (w & rx | v & s) (w selects the port), so it gains
#     off & z & w
eco_gate rx_sel14 INV {A rx14} rx14_n
eco_gate rx_sel15 INV {A rx15} rx15_n
eco_gate rx_sel16 INV {A rx16} rx16_n
for {set k 0} {$k < 4} {incr k} {
  eco_gate off_a$k AO22 [list A1 rx14_n A2 enable_far_n[expr {2 * $k}] B1 rx14 B2 enable_far_n[expr {2 * $k + 1}]] off_a$k
}
for {set k 0} {$k < 2} {incr k} {
  eco_gate off_b$k AO22 [list A1 rx15_n A2 off_a[expr {2 * $k}] B1 rx15 B2 off_a[expr {2 * $k + 1}]] off_b$k
}
eco_gate off AO22 {A1 rx16_n A2 off_b0 B1 rx16 B2 off_b1} queue_off

eco_tap spare18_n pin {u_splitter.spare_beat[18]$_DFFE_PP_} QN
eco_tap spare_load pin _111566_ B2
eco_tap spare_next pin {u_splitter.spare_beat[18]$_DFFE_PP_} D
eco_gate spare_load_inv INV {A spare_load} spare_load_n
eco_gate spare_mark_when NAND2 {A spare18_n B spare_load_n} spare_mark_when
eco_gate spare_mark AO21 {A1 queue_off A2 spare_mark_when B spare_next} spare_next_marked
eco_connect {u_splitter.spare_beat[18]$_DFFE_PP_} D spare_next_marked

eco_tap head_load pin _105652_ B2
eco_tap head_from_port pin _089011_ A1
eco_tap head_next pin {u_splitter.head_beat[18]$_DFFE_PP_} D
eco_gate head_mark_when_n NAND2 {A head_load B head_from_port} head_mark_when_n
eco_gate head_mark_when INV {A head_mark_when_n} head_mark_when
eco_gate head_mark AO21 {A1 queue_off A2 head_mark_when B head_next} head_next_marked
eco_connect {u_splitter.head_beat[18]$_DFFE_PP_} D head_next_marked

# Both skid registers of bit 18 take their clock through spare buffers (the spare register through
# two), each 40 to 50 ps later at SS, which gives the select that time; their outputs' paths had
# 105 ps (head) and 600 ps (spare) of setup slack and their inputs 68 and 54 ps of hold at FF
# before the ECO
eco_tap spare18_clock pin {u_splitter.spare_beat[18]$_DFFE_PP_} CLK
eco_gate spare18_clock_delay BUF {A spare18_clock} spare18_clock_later
eco_gate spare18_clock_delay2 BUF {A spare18_clock_later} spare18_clock_late
eco_connect {u_splitter.spare_beat[18]$_DFFE_PP_} CLK spare18_clock_late
eco_tap head18_clock pin {u_splitter.head_beat[18]$_DFFE_PP_} CLK
eco_gate head18_clock_delay BUF {A head18_clock} head18_clock_late
eco_connect {u_splitter.head_beat[18]$_DFFE_PP_} CLK head18_clock_late

# The held tag's bit 5 has the least hold margin at the ring port (1.7 ps short at FF once the
# new held flops load its clock leaf): a spare buffer in front of its data input
eco_tap tag5 pin {u_ring_node.held_tag[5]$_DFFE_PP_} D
eco_gate tag5_delay BUF {A tag5} tag5_late
eco_connect {u_ring_node.held_tag[5]$_DFFE_PP_} D tag5_late
