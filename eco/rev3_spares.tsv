# Ports of rev3_spares.v on release 1.2's final database
# pin: the net on a pin of the database; old: the same, for a pin that the
# change drives anew; register_q and register_d: the output and next state of
# a new register of revision 3, which a spare flip-flop holds. reach=UM
# bounds the wire that the change adds to a database driver that is loaded
# already: the ECO read drop_q[2] and [3] at 0.317 ns, drop_q[5] at 0.312 ns
# and drop_q[1] at 0.301 ns at SS with 60 to 78 um more
# (runs/r24_rev3_eco.rst).
drop_n[0]          pin         u_status.drop_q[0]$_DFF_P_/QN  reach=35
drop_n[1]          pin         u_status.drop_q[1]$_DFF_P_/QN  reach=35
drop_n[2]          pin         u_status.drop_q[2]$_DFF_P_/QN  reach=35
drop_n[3]          pin         u_status.drop_q[3]$_DFF_P_/QN  reach=35
drop_n[4]          pin         u_status.drop_q[4]$_DFF_P_/QN  reach=35
drop_n[5]          pin         u_status.drop_q[5]$_DFF_P_/QN  reach=35
drop_n[6]          pin         u_status.drop_q[6]$_DFF_P_/QN  reach=35
drop_n[7]          pin         u_status.drop_q[7]$_DFF_P_/QN  reach=35
overflow_n         pin         u_status.overflow$_DFF_P_/QN
clear_overflow_n   pin         u_config.clear_overflow$_DFF_P_/QN
clear_seen_n       pin         u_status.clear_seen$_DFF_P_/QN
reset_active       pin         status_reset_n$_DFF_P_/QN
read_due_n         pin         u_config.read_due$_DFF_P_/QN
# read_due and the address decodes of ID and STATUS, which the read data
# logic already holds
read_due           pin         _44802_/Y
word_3             pin         _44830_/Y
word_0_n           pin         _44850_/Y
# Bit 0 of the read data takes the new term at the B input of _44843_ (an
# AO21 ahead of the register) rather than at the register's D: the net into
# D climbs to M4, and a new driver there would reroute it on a layer that the
# change keeps.
rdata_0_old        old         _44843_/B
rdata_24_old       old         u_config.s_axi_rdata[24]$_DFF_P_/D
rdata_25_old       old         u_config.s_axi_rdata[25]$_DFF_P_/D
rdata_26_old       old         u_config.s_axi_rdata[26]$_DFF_P_/D
rdata_0            pin         _44843_/B
rdata_24           pin         u_config.s_axi_rdata[24]$_DFF_P_/D
rdata_25           pin         u_config.s_axi_rdata[25]$_DFF_P_/D
rdata_26           pin         u_config.s_axi_rdata[26]$_DFF_P_/D
field_n[0]         register_q  u_status.first_overflow_lane[0]$_DFF_P_
field_n[1]         register_q  u_status.first_overflow_lane[1]$_DFF_P_
field_n[2]         register_q  u_status.first_overflow_lane[2]$_DFF_P_
field_next[0]      register_d  u_status.first_overflow_lane[0]$_DFF_P_
field_next[1]      register_d  u_status.first_overflow_lane[1]$_DFF_P_
field_next[2]      register_d  u_status.first_overflow_lane[2]$_DFF_P_
