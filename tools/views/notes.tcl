# How laypnr words the messages that the read-back of the views expects

# The timer links the netlist from Liberty alone, on purpose, so the note that it can only be timed is expected.
set ::expected_messages {{LPN-0068\] No LEF has been read}}

# The netlist for LVS links against LEF alone, so no master has a Liberty cell there.
lappend ::expected_messages {ORD-2011\] LEF master \S+ has no liberty cell}

# A timing view gives an output that a tie cell drives no timing group (the cluster's fixed AXI4 burst and size
# fields).
lappend ::expected_messages {STA-9716\] \S+ line \d+, pin \S+ of \S+ has no timing group, so no path passes it}
