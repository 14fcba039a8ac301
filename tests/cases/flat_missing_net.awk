# Drops the partition's net behind row_index[2] from its SPEF, so that one
# boundary net reaches its load inside without parasitics.
/^\*D_NET/ {
  block = $0
  inside = 1
  next
}
inside && /^\*END/ {
  block = block "\n" $0
  if (block !~ /\*P row_index\[2\] I/) print block
  inside = 0
  next
}
inside {
  block = block "\n" $0
  next
}
{ print }
