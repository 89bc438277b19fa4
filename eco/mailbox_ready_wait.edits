# Release 2.1 on the routed 2.0 top: the gates of the mailbox patch
# (urr_mailbox_mgmt), as edits of 2.0's routed netlist. The mgmt side's
# state register keeps its two bits, and the fourth code waits for the ready
# level. Net names are those of 2.0's netlist:
#   _08154_, _08155_   state[0] and state[1], inverted (scan flop QN)
#   _10297_, _10262_   state[0] and state[1]
#   _08156_, _08157_   fill_count[0] and fill_count[1], inverted
#   _08271_, _10265_   ready_sync inverted, and ready_sync
#   _15467_            response select of the result, ack_sync and state
#   _10300_            not done, on the state, request and CMD-pending logic
#   _10301_            done (an inverter of _10300_), on the result's load,
#                      reg_ack and the fill counter's clear

# done = state[0] & filled & !ready_sync | state[1] & ack_sync
gate filled nor A=_08156_ B=_08157_ Y=eco_filled
gate launch_wait_unready nor A=_08154_ B=_10265_ Y=eco_state0_unready
gate done_n aoi A1=eco_state0_unready A2=eco_filled B1=_15467_ B2=_15467_ Y=_10300_
connect _18841_ Y eco_done_n_2_0

# the response is taken in both waiting states
connect _24008_ B _08155_

# state[0] holds, in the waiting states, while the ready level is low
gate state0_hold select A1=_10262_ A2=_08271_ B1=_08155_ B2=_10297_ Y=eco_state0_hold
connect _26242_ A1 eco_state0_hold

# the fill counter clears on entering the ready wait and at its RESET end
gate fill_clear select A1=_08154_ A2=_08271_ B1=eco_state0_unready B2=eco_filled Y=eco_fill_clear
connect _26246_ A1 eco_fill_clear

# the request drops when an access to the core ends
gate request_clear_n nand A=_10262_ B=_10301_ Y=eco_request_clear_n
connect _26543_ C eco_request_clear_n
