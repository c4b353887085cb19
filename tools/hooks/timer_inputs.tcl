# Input switching of the router's timer

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does
# By default laypnr times them as switching together. Synthesis ties both B inputs of an AO32 to one signal
# in every port slice, and on release 1.3's layout that read the ingress request paths into the outstanding
# register about 15 ps faster for hold at SS than sign-off does (68.2 against 83.3 ps on req_valid[19]).
set_joint_inputs 0
