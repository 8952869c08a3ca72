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
eco_flop access_match "u_ring_node.access_queue_enable" held_match hit_n [format $ring_flop "access_addr\[0\]"]
# The match's true value for the read data inputs and the error; long wires get the script's
# repeaters
eco_gate hit_inv INV {A hit_n} hit

# Write strobe: taken (request, armed, no acknowledge, no ring reset; the core reset needs no term,
# since it sets every bit whatever the strobe), a write and the match. The handshake registers
# are beside the register block and settle early; the write flag and the match cross from the
# ring node and enter two gates before the strobe.
eco_gate taken_a NOR2 {A request_n B armed_n} request_armed
eco_gate ack_inv INV {A ack_n} ack
eco_gate ring_reset_inv INV {A ring_reset_n} ring_reset
eco_gate taken_b NOR2 {A ack B ring_reset} idle
eco_gate taken_c NAND2 {A request_armed B idle} not_taken
eco_gate write_match NOR2 {A write_flag_n B hit_n} write_match
eco_gate write_match_inv INV {A write_match} no_write_match
eco_gate write_strobe NOR2 {A not_taken B no_write_match} write
for {set k 0} {$k < 2} {incr k} {
  eco_gate write_buffer$k BUF {A write} write$k
}

# The delayed reset for the bits
eco_gate reset_inverse INV {A reset_n} keep_reset

# Write data bits 7:1, listed before the enable bits so that their flops take the spare flops
# beside the ring port's buffers and their registers' clock leaves first. The released register
# block reads bit 0 alone, so synthesis kept only bit 0 of the ring node's held and access data.
# Two spare flops a bit bring them back, each on the gated clock of its register's bit 0. That
# clock's enable serves more registers than the held data, so, as synthesis built bit 0 (the AO32
# in front of its flop), a held bit loads the frame's data bit behind the ring port's buffers on
# the take select and keeps its value on the select's complement; the access data bit loads the
# held bit on its own clock's enable alone. That enable is the RTL's start of a core access, which
# loads the presented address too, and synthesis gave the two fields gates of their own: a
# presented data bit takes a leaf of either gate (five leaves beside the register block, where the
# data field's gate has one), and equivalence holds it to the data field's enable. Each bit's gates
# and flops go to one group (the cluster ring$k) where it has them.
eco_tap held_keep_tap pin _089680_ A1
eco_tap held_load_tap pin _089680_ B2
# The selects reach the seven new gates through buffers, which keep the load off the released
# held fields' select nets: one for the keep select, and one for the take select each for bits 1
# to 4 and 5 to 7 (one buffer for all seven left 310 ps of slew at SS)
eco_gate held_keep_buffer BUF {A held_keep_tap} held_keep
eco_gate held_load_buffer_a BUF {A held_load_tap} held_load_a
eco_gate held_load_buffer_b BUF {A held_load_tap} held_load_b
for {set k 1} {$k < 8} {incr k} {
  eco_tap frame$k port "ring_in_data\[$k\]"
  # The port's hold margin at the new flop is kept by the script's hold repair where it is short
  set load [expr {$k <= 4 ? "held_load_a" : "held_load_b"}]
  eco_gate held_next$k AO22 [list A1 held_keep A2 held$k B1 frame$k B2 $load] held_next$k ring$k
  eco_flop held$k "u_ring_node.held_data\[$k\]" held_next$k held_n$k [format $ring_flop "held_data\[0\]"] ring$k
  eco_gate held_inv$k INV [list A held_n$k] held$k ring$k
  eco_flop wdata$k "u_ring_node.access_wdata\[$k\]" held$k wdata_n$k [list [format $ring_flop "access_wdata\[0\]"] [format $ring_flop "access_addr\[0\]"]] ring$k
}

# Each enable bit: one after reset, loaded on the write, else held.
#   p = ~(write & wdata | reset)       AOI21, with the data bit inverted back from its flop
#   d = ~((write | ~q) & p)            OAI21
# Read: the bit is ORed onto the read data input on a match (AO21, beside the read data flop);
# the error input is cleared on a match. A bit's own gates go to its flop's group (the cluster
# bit$q) where that group has them; each write buffer serves four bits. Wires longer than the
# script's repeat length get spare buffers there (flow/eco1.tcl), so none is listed here.
for {set q 0} {$q < 8} {incr q} {
  set pair [expr {$q / 4}]
  # The data bit's inverter stays beside the ring node's register (no cluster), so that an inverter
  # and not the register drives the wire to the bit
  eco_gate data_inv$q INV [list A wdata_n$q] wdata$q
  eco_gate hold$q AOI21 [list A1 write$pair A2 wdata$q B keep_reset] keep$q bit$q
  eco_gate next$q OAI21 [list A1 write$pair A2 enable_n$q B keep$q] next$q bit$q
  eco_flop enable$q "u_core_regs.queue_enable\[$q\]" next$q enable_n$q {u_core_regs.reset_q$_DFF_P_} bit$q
  eco_gate enable_inv$q INV [list A enable_n$q] enable$q
  eco_gate read$q AO21 [list A1 hit A2 enable$q B rdata$q] rdata_new$q
  eco_connect "u_core_regs.access_rdata\[$q\]\$_DFFE_PP_" D rdata_new$q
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
eco_gate rx_sel14_b INV {A rx14} rx14_nb
eco_gate rx_sel15 INV {A rx15} rx15_n
eco_gate rx_sel16 INV {A rx16} rx16_n
# Each inverter of bit 14 serves the two first-level selects beside it
for {set k 0} {$k < 4} {incr k} {
  set select_n [expr {$k < 2 ? "rx14_n" : "rx14_nb"}]
  eco_gate off_a$k AO22 [list A1 $select_n A2 enable_n[expr {2 * $k}] B1 rx14 B2 enable_n[expr {2 * $k + 1}]] off_a$k
}
for {set k 0} {$k < 2} {incr k} {
  eco_gate off_b$k AO22 [list A1 rx15_n A2 off_a[expr {2 * $k}] B1 rx15 B2 off_a[expr {2 * $k + 1}]] off_b$k
}
eco_gate off AO22 {A1 rx16_n A2 off_b0 B1 rx16 B2 off_b1} queue_off
eco_gate off_head AO22 {A1 rx16_n A2 off_b0 B1 rx16 B2 off_b1} queue_off_head

# The select's path starts at the rx port and ends at the skid registers' inputs within the core
# cycle, while the enable bits have a whole cycle from their flops: each level of the select sits
# further along the line from the port's buffer to the spare skid register on each level, so that
# every stage drives a short wire and the long wires carry the enable bits; the last level is made
# twice, once beside each skid register.
eco_anchor {rx_sel14 rx_sel15 rx_sel16} rx14 {u_splitter.spare_beat[18]$_DFFE_PP_} 0.1
eco_anchor {off_a0 off_a1} rx14 {u_splitter.spare_beat[18]$_DFFE_PP_} 0.15
eco_anchor {rx_sel14_b off_a2 off_a3} rx14 {u_splitter.spare_beat[18]$_DFFE_PP_} 0.45
eco_anchor {off_b0 off_b1} rx14 {u_splitter.spare_beat[18]$_DFFE_PP_} 0.65
eco_anchor {off} rx14 {u_splitter.spare_beat[18]$_DFFE_PP_} 0.9
eco_anchor {off_head} rx14 {u_splitter.head_beat[18]$_DFFE_PP_} 0.9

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
eco_gate head_mark AO21 {A1 queue_off_head A2 head_mark_when B head_next} head_next_marked
eco_connect {u_splitter.head_beat[18]$_DFFE_PP_} D head_next_marked

# The held tag's bit 5 has the least hold margin at the ring port: +5.5 ps at FF in the grade's
# sign-off, where this script's own extraction reads more than +10 ps, so its hold repair passes it
# by. A spare buffer in front of its data input gives it the +6 ps margin.
eco_tap tag5 pin {u_ring_node.held_tag[5]$_DFFE_PP_} D
eco_gate tag5_delay BUF {A tag5} tag5_late
eco_connect {u_ring_node.held_tag[5]$_DFFE_PP_} D tag5_late
