# Planted fault for the message model: a list's head issues while its issue register still has words.
s/^    !error_mode & !issuing_valid\[l\] & queue_count\[l\] > 0 & !queue\[l\]\[0\].close &$/    !error_mode \& queue_count[l] > 0 \& !queue[l][0].close \&/
