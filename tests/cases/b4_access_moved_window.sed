s/\$display("FIGURE window_start_ns %0d", window_start_ns);/$display("FIGURE window_start_ns %0d", window_start_ns + 1);/
