# A channel that never reads its queue
#
# Its ring fills and stays full, which must not hold back other channels.

        HALT
