# Arbiter push patch on release 1.1's routed top (eco/README.rst), applied by flow/top/eco_pins.tcl.
# tie INSTANCE PIN NET: the pin, found on NET at the start, is tied high.
# cell NAME CELL PIN=NET...: a new cell; a net not in the start netlist is made.
# move INSTANCE PIN NET NEW: the pin, found on NET at the start, goes to NEW.
#
# push = beat_valid & ~skid_valid & (beat_double | ~out_valid) is _08151_ & (_00417_ | _08136_),
# with _00417_ the QN of u_arbiter.out_valid; tying A1 leaves push = _08151_ and its complement.
tie   _30295_  A1  _00417_
tie   _30476_  A1  _00417_
# skid_double took 1 on every load, since push held beat_double at 1 when out_valid was 1, so its
# D pin reads skid_double | load (_55047_, with load = ~_27987_ and _00422_ its QN). It now takes
# beat_double (_08136_): D = (load & beat_double) | (~load & skid_double).
cell  eco_arbiter_load    INVx1_ASAP7_75t_R    A=_27987_           Y=eco_arbiter_load_net
cell  eco_arbiter_double  NAND2x1_ASAP7_75t_R  A=eco_arbiter_load_net  B=_08136_  Y=eco_arbiter_double_n
cell  eco_arbiter_hold    OR2x2_ASAP7_75t_R    A=eco_arbiter_load_net  B=_00422_  Y=eco_arbiter_hold_n
move  _55047_  A  _00422_  eco_arbiter_double_n
move  _55047_  B  _27987_  eco_arbiter_hold_n
