# ----------------------------------------------------------------------------
# patch_list.txt - release 1.3 metal patch on release 1.2's layout
# ----------------------------------------------------------------------------
# spare NAME PIN=NET ...        a free spare of release 1.2 and the nets on
#                               the pins that the change uses; a pin left
#                               out stays on its tie net
# move  INSTANCE PIN OLD NEW    a released pin that leaves net OLD for NEW
# tap   NET LAYER X Y             the released wire of NET on LAYER through
#                               (X, Y) um, from which its new branch starts
# A net named here that release 1.2 lacks is new, and is driven by a spare.

# ============================================================================
# Overflow beat discarded, resynchronisation entered
# ============================================================================

# Beats move while k < 4095 and resync is clear, or with smp_first
spare spare_g28_ao22     A1=_09247_ A2=_35571_ B1=_09247_ B2=_46039_ Y=ovf_open
move  _49160_ A2 _09247_ ovf_open
tap   _09247_ M3 147.753 80.496
tap   _35571_ M3 148.185 83.200
tap   _46039_ M2 148.113 83.619

# Overflow beat: a move while resync is clear, into the overflow register
# far south, whose k = 4095 term lacks only that
spare spare_g28_and2     A=_10922_ B=_09247_ Y=ovf_live_move
move  _79332_ A2 net3508 ovf_live_move
tap   _10922_ M3 148.113 81.981

# resync is set by the overflow beat
spare spare_g28_inv1     A=_09247_ Y=ovf_resync
spare spare_g28_nor2_1   A=ovf_resync B=_10922_ Y=ovf_idle
move  _72090_ A1 _09247_ ovf_idle

# ============================================================================
# IDCODE version field 1
# ============================================================================

spare spare_g23_or2      A=_45814_ B=_45749_ Y=idcode_bit28
move  u_tap_ctrl.dr[28]$_DFFE_PN0P_ D _45814_ idcode_bit28
tap   _45749_ M2 153.639 10.449
