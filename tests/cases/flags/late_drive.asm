# A drive load that waits for its queue word, then stores next to a header
#
# The command's last word is in a later transaction. Its load waits in
# decode while the steps take the 18 words before it, so the stall flag
# waits on the entry at the head of an empty buffer, which the waiting load
# names but has not allocated.

        BFM     DRIVE, 19
        LOOP    c0, fill_end, 18
fill_end:
        LDQ     drive
        LDQ     drive
        LDQ     d0

        # a record with no store, then stores in every cycle after the header
        ANDI    d1, d1, 0
        ORI     d1, d1, 0x7700
        END     0x0770
        STD     d1
        STD     d1
        STD     d1
        STD     d0
        STD     d1
        END     0x0771
        HALT
