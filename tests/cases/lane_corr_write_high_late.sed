# Drain 1 takes over the score writes one address late. With 16 datapaths,
# address 13 of every pass gets a stale word of drain 0's ring, and drain 1's
# first two scores land at 14 and 15.
s/assign write_high     = writing && write_count >= WRITE_BITS'(LOW);/assign write_high     = writing \&\& write_count > WRITE_BITS'(LOW);/
