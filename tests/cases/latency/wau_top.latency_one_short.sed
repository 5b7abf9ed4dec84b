# Claim a read latency one cycle shorter than the path has
s/localparam int READ_LATENCY = 6;/localparam int READ_LATENCY = 5;/
