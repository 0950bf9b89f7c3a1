# Metal revision 2.1 of the slice: the result word and ring frame cleared at reset entry
#
# Each select of these registers reaches them through a buffer tree from one root. The root's gated copy, on the
# spare cells of spare_formatter_0, takes over the tree, and the few loads of the tree outside the output
# registers' cones go back to the ungated root. Scan inputs stay where they are.
#
#   result word: root _00286_ (leaf_valid's QN, valid low), tree place4395 -> net4395
#     res_valid's D _06646_ is valid & run already (AND2 _41145_ of _13744_ and the core logic's run term _10522_),
#     so the gated root is its inverse. The valid inverter _32428_ goes back to the root, since _41145_ reads it,
#     and its two loads in the cones take _06646_.
#   ring frame: roots _22332_ (no frame forwarded, OAI21 _23061_) and _04255_ (response_pending's QN), each ORed
#     with the ring logic's reset term _16101_ that also clears ring_out_valid. ring_out_valid's AOI21 _36938_
#     stays on the gated trees, since its own reset term makes the OR invisible to it.

# result word
spare_gate spare_formatter_0_inverter_0 Y rev2_1_result_off {A _06646_}
move_load place4395 A rev2_1_result_off
move_load _32428_ A _00286_
move_load _43159_ B _00286_
move_load _32429_ C _06646_
move_load _36681_ A _06646_

# ring frame, forwarded select
spare_gate spare_formatter_0_nor_0 Y rev2_1_forward_run {A _22332_ B _16101_}
spare_gate spare_formatter_0_inverter_1 Y rev2_1_forward_off {A rev2_1_forward_run}
spare_gate spare_formatter_0_buffer_0 Y rev2_1_forward_off_near {A rev2_1_forward_off}
move_load place3569 A rev2_1_forward_off
foreach {name pin} {_23072_ B _23073_ A2 _23074_ B _23075_ A2 _23131_ A2 _23145_ A2 _23147_ A2 _23164_ A2 _23168_ A2
    _36165_ B _36167_ A _36941_ B _36942_ A2} {
  move_load $name $pin rev2_1_forward_off_near
}
move_load _36776_ A1 _22332_
move_load _36931_ A1 _22332_

# ring frame, response select
spare_gate spare_formatter_0_nor_1 Y rev2_1_response_run {A _04255_ B _16101_}
spare_gate spare_formatter_0_inverter_2 Y rev2_1_response_off {A rev2_1_response_run}
spare_gate spare_formatter_0_buffer_1 Y rev2_1_response_off_near {A rev2_1_response_off}
move_load place4045 A rev2_1_response_off
move_load place4046 A rev2_1_response_off
foreach {name pin} {_23068_ A2 _23137_ A2 _23142_ A2} {
  move_load $name $pin rev2_1_response_off_near
}
move_load _36775_ A _04255_
move_load _36931_ B _04255_
