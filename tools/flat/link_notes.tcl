# How laypnr words its messages when the flat timing run links the netlists from Liberty alone

# A cell without a Liberty view, whose name is the first group
set ::flat_black_box_messages {{(\S+) is neither a module nor a library cell}}

# It reads no LEF on purpose, so the note that the design can only be timed is expected.
set ::flat_expected_link_messages {{LPN-0068\] No LEF has been read}}
