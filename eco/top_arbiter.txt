# Arbiter push patch on release 1.1's routed top (eco/README.rst): the pin of each cell is tied
# high, which leaves push = beat_valid & ~skid_valid and its complement.
# instance  pin  cell                 net at the start
_30295_     A1   OA21x2_ASAP7_75t_SL  _00417_
_30476_     A1   OAI21x1_ASAP7_75t_R  _00417_
