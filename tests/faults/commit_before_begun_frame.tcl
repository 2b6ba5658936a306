# deliberate test bug: the sequencer before commit_due, which takes a commit ahead of a frame whose first beats wait in the skid buffer
# expected failure: the bench run test=late_commit of commit_frame_tb, whose COMMIT comes after frame B's first beats

set source [lindex $argv 0]
set file [open $source]
set text [read $file]
close $file

# drop the flag, its frame end and its term in hold_for_commit
set mend [list \
    "  logic frame_end;\n  logic commit_due;\n" "" \
    "  // Hold a frame's first beat for a commit only if the commit was waiting at the last\n  // frame's end, or came while no beat of the next frame was buffered. A beat in the skid\n  // buffer has been taken at the port, so its frame has begun even while it waits for credit.\n  assign hold_for_commit = commit_waiting & !frame_open & (commit_due | !beat_valid);\n" \
    "  assign hold_for_commit = commit_waiting & !frame_open;\n" \
    "  assign frame_end = (issue_beat & last_chunk & stripe_count & last_column & last_row) | (resume & last_row);\n\n  // commit owed before the next frame\n  always_ff @(posedge clk) begin\n    if (!rst_n) begin\n      commit_due <= 1'b0;\n    end else if (frame_end) begin\n      commit_due <= commit_waiting;\n    end else begin\n      commit_due <= commit_waiting & (commit_due | (!frame_open & !beat_valid));\n    end\n  end\n" \
    ""]
foreach {new old} $mend {
    if {[string first $new $text] < 0} {
        error "no commit_due text '[lindex [split $new \n] 0]' in $source"
    }
    set text [string map [list $new $old] $text]
}

set file [open $source w]
puts -nonewline $file $text
close $file
puts "$source now holds a frame for a commit only while no frame is open"
