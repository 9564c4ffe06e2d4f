# Load order, pattern reads and a one-instruction streaming loop
#
# The transaction has 54 words and is published whole, so once the first
# LDQ has returned every word of it stays in place until the channel has
# read it. d3 is 0, so LDA offsets are word addresses.

.equ    QBASE, 512 * CHANNEL

        BFM     DRIVE, 66
        ANDI    d3, d3, 0

        # two loads to one register: the second word wins
        LDQ     d0
        LDQ     d0
        DRV     d0
        STD     d0

        # four loads to one register: the fourth waits for a free count and wins
        LDQ     d1
        LDQ     d1
        LDQ     d1
        LDQ     d1
        DRV     d1
        STD     d1

        # pattern reads of words 6 to 53, one in each bank, in scrambled order
        LDA     drive, d3, QBASE + 7
        LDA     drive, d3, QBASE + 18
        LDA     drive, d3, QBASE + 45
        LDA     drive, d3, QBASE + 16
        LDA     drive, d3, QBASE + 9
        LDA     drive, d3, QBASE + 20
        LDA     drive, d3, QBASE + 47
        LDA     drive, d3, QBASE + 10
        LDA     drive, d3, QBASE + 17
        LDA     drive, d3, QBASE + 44
        LDA     drive, d3, QBASE + 37
        LDA     drive, d3, QBASE + 8
        LDA     drive, d3, QBASE + 35
        LDA     drive, d3, QBASE + 14
        LDA     drive, d3, QBASE + 43
        LDA     drive, d3, QBASE + 22

        # stream words 6 to 53 at one load per cycle
        LOOP    c0, stream_end, 48
stream_end:
        LDQ     drive

        END     0x0800
        HALT
