# A 256-word response into a 256-word ring
#
# A record is at most half the ring (128 words), so the response leaves as
# two continuation parts of 126 words each and a last part of 4.

        ANDI    d1, d1, 0
        INSI    d1, d1, 0x0C0D
        INSI    d1, d1, 0xE000
        INSI    d1, d1, 0
        LOOP    c0, store_end, 256
        STD     d1
store_end:
        ADDI    d1, d1, 1
        END     0x0100
        HALT
