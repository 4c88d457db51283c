# Release 1.3 on the routed layout of release 1.2: the IDCODE version field
# steps from 1 to 2 (agv_tap, IDCODE_VALUE = 32'h2A6C_5001). Cells and nets
# are those of the 1.2 netlist. Only bits 28 and 29 of the capture value
# change, in the statement "IDCODE: dr_shift <= IDCODE_VALUE" of the
# CAPTURE_DR branch.
#
#   disconnect INSTANCE PIN NET   the pin must be on NET
#   connect INSTANCE PIN NET      the pin must be free
#   spare NAME MASTER near INSTANCE...   the nearest free spare of MASTER
#   release NAME                  the spare's inputs leave their tie nets
#   net NAME                      a new net

# dr_shift[28], capture value 1 -> 0
# D = !(!dr_shift[28] & hold | !dr_shift[29] & shift_idcode | capture & !idcode)
# through AO221 _072065_ and an inverter. With C on capture alone, every
# capture loads 0, as the new IDCODE_VALUE[28] and the other instructions' 0 ask.
disconnect _072065_ C _022287_
connect _072065_ C _013359_

# dr_shift[29], capture value 0 -> 1
# D = dr_shift[30] & shift_idcode | dr_shift[29] & hold (AO32 _072067_) gains
# the term capture & idcode: D = !(AOI21(capture, idcode, old D)).
spare idcode_or AOI21x1_ASAP7_75t_R near {u_tap.dr_shift[29]$_DFFE_PN0P_} _072067_
spare idcode_drive INVx4_ASAP7_75t_R near {u_tap.dr_shift[29]$_DFFE_PN0P_}
release idcode_or
release idcode_drive
disconnect {u_tap.dr_shift[29]$_DFFE_PN0P_} D _022306_
connect idcode_or B _022306_
connect idcode_or A1 _013359_
connect idcode_or A2 _013548_
net eco_idcode_29_n
connect idcode_or Y eco_idcode_29_n
connect idcode_drive A eco_idcode_29_n
net eco_idcode_29
connect idcode_drive Y eco_idcode_29
connect {u_tap.dr_shift[29]$_DFFE_PN0P_} D eco_idcode_29
