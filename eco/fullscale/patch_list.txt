# ----------------------------------------------------------------------------
# patch_list.txt - patches of the release registers that change
# ----------------------------------------------------------------------------
# Registers that only release 1.1 has are copied with their fan-in from the
# resynthesized netlist. A release register whose next state changes gets a
# term of read_fullscale.sv ORed into its pin:
#   or  REGISTER  PIN  TERM_OUTPUT

or  u_ring_node.ring_out_data[0]  data  term[0]
or  u_ring_node.ring_out_data[1]  data  term[1]
or  u_ring_node.ring_out_data[2]  data  term[2]
or  u_ring_node.ring_out_data[3]  data  term[3]

# Term inputs, each the net on a pin of a cell of the changed netlist:
#   in  TERM_INPUT  CELL  PIN

in  ring_rst_n        u_ring_rst_sync.u_bypass                Y
in  in_valid_n        u_ring_node.in_valid                    QN
in  in_position_n[0]  u_ring_node.in_position[0]              QN
in  in_position_n[1]  u_ring_node.in_position[1]              QN
in  selected_n        u_ring_node.selected                    QN
in  write_n           u_ring_node.write                       QN
in  address_n[0]      u_ring_node.address[0]                  QN
in  address_n[1]      u_ring_node.address[1]                  QN
in  address_n[2]      u_ring_node.address[2]                  QN
in  address_n[3]      u_ring_node.address[3]                  QN
in  address_n[4]      u_ring_node.address[4]                  QN
in  address_n[5]      u_ring_node.address[5]                  QN
in  address_n[6]      u_ring_node.address[6]                  QN
in  flags_n[0]        u_ring_node.u_status_cdc.receive_data[7]   QN
in  flags_n[1]        u_ring_node.u_status_cdc.receive_data[8]   QN
in  flags_n[2]        u_ring_node.u_status_cdc.receive_data[9]   QN
in  flags_n[3]        u_ring_node.u_status_cdc.receive_data[10]  QN
