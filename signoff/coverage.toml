# Indigirka-AIU coverage exclusions

[[coverage.exclude]]
module = "aiu_index_cache"
text = ["default: begin"]
reason = "state is a 3-bit enumeration of five states that resets to READ, and every arm moves to one of the five, so codes 5 to 7 are never entered"

[[coverage.exclude]]
module = "aiu_leading_zeros"
text = ["assign count = g_level[LEVELS].zero[0]"]
reason = "both instances have a WIDTH that is not a power of two (28 in aiu_fp_add, 51 in aiu_int_to_fp), so the value is padded below with ones and the all-zero arm is never taken; the line's other arm is reached"

[[coverage.exclude]]
module = "aiu_output_stage"
text = ["next_sample = later[0] ?"]
reason = "later masks off bits 0 to sample of covered, so the arm for later[0] is never taken; the line's other five arms are reached and leave with it"

[[coverage.exclude]]
module = "aiu_sequencer"
text = ["assign next_covered = later[0] ?"]
reason = "later masks off bits 0 to position of covered, so the arm for later[0] is never taken; the line's other five arms are reached and leave with it"
