s/buffer_ready\[k\] <= 4'b0000;/buffer_ready[k] <= buffer_ready[k];/
