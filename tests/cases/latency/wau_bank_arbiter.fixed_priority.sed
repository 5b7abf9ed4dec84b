# Hold the round-robin pointer at the first slice, so the scatter writer can starve
s/first <= {grant\[REQUESTERS-2:0\], grant\[REQUESTERS-1\]};/first <= REQUESTERS'(1);/
