# Planted fault for the message model: a waiting fill no longer sees the hit in an issue register.
s/^    issuing_valid\[l\] & index_of(issuing\[l\].line) = i$/    false \& issuing_valid[l] \& index_of(issuing[l].line) = i/
