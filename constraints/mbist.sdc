# The march runs at speed on the functional clocks with every port live, so the BIST mode takes the functional constraints whole.
set mode mbist
source constraints/func.sdc
