# The second vote station reaches the partition's pins about 130 ps after
# the partition's mean clock arrival at SS, so an input budget of 60 ps for
# the vote word must be missed in every copy.
set_input_delay -clock clk -max 60 [get_ports {vote_valid vote_word[*]}]
