# The report without its worst drop
/^Worstcase IR drop/d
