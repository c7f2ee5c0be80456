# The top's feat_ready renamed, so that the view lacks a port and has a pin that is none
s/^    pin("feat_ready") {/    pin("feat_ready_renamed") {/
