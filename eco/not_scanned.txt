# Scan flops that are allowed off the scan chains, one a line: the instance
# name, then the reason it is not scanned. An unused spare flop (spare_*)
# tied as it was placed needs no line here. A spare flop that an ECO uses
# must go on a chain or be listed, for example:
#   spare_g07_sdfrbpq_1_0  used by eco4, whose metal-only change cannot restitch the chains
