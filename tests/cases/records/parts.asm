# Responses at and across the part boundary of a 256-word ring
#
# A record is at most half the ring (128 words). A 256-word response leaves
# as two continuation parts of 126 stored words each and a last part of 4.
# Then 126 stores make 127 words, padded to 128, 127 stores make a 128-word
# continuation part and a 2-word last part, and 125 stores make 126 words.

        ANDI    d1, d1, 0
        INSI    d1, d1, 0x0C0D
        INSI    d1, d1, 0xE000
        INSI    d1, d1, 0
        LOOP    c0, long_end, 256
        STD     d1
long_end:
        ADDI    d1, d1, 1
        END     0x0100

        ANDI    d1, d1, 0
        ORI     d1, d1, 0x3300

        LOOP    c0, first_end, 126
        STD     d1
first_end:
        ADDI    d1, d1, 1
        END     0x0330

        LOOP    c0, second_end, 127
        STD     d1
second_end:
        ADDI    d1, d1, 1
        END     0x0331

        LOOP    c0, third_end, 125
        STD     d1
third_end:
        ADDI    d1, d1, 1
        END     0x0332
        HALT
