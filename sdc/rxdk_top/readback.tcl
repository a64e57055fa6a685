# CAPTURE READBACK
set readback_select [get_cells u_capture_control/readback_word_q*]
set pair_words [get_cells u_capture_control/pair_word_q*]

# The word select is loaded with the request and the pair registers take the
# picked word two core edges later. The configuration port holds cfg_in_ready
# low until readback_valid, so no other request can change the select in
# between, and the select has two periods to reach the four macro pairs. An
# assertion in the capture control checks this in every bench run.
set_multicycle_path -setup 2 -from $readback_select -to $pair_words

# Hold stays on the edge that launches the select
set_multicycle_path -hold 1 -from $readback_select -to $pair_words
