# One read from each of the 16 banks, one channel at a time
#
# Channel c lets steps 0 to 16c pass, then reads bank b after step
# 16c + b and drives the word at the next step. So access j = 16c + b is
# issued by step j and is the only crossbar request in flight until it
# returns. The testbench issues step j + 1 only after it has read
# LATENCY c for access j (about 30 core cycles are enough). The stall
# holds step 0 until every channel holds its transaction, so the host
# requesters are idle by then.
#
# Word p of the transaction sits at 512c + p, in bank (p + 2c) mod 16,
# so bank b is word (b - 2c) mod 16. d3 is 0, so LDA offsets are word
# addresses.

.equ    QBASE, 512 * CHANNEL

        BFM     DRIVE, 16 * CHANNEL + 1
        ANDI    d3, d3, 0
wait_queue:
        BR      qempty, wait_queue
        LOOP    c0, skip_end, 16 * CHANNEL + 1
skip_end:
        DRV     d3

        WAIT
        LDA     d0, d3, QBASE + ((0 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((1 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((2 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((3 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((4 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((5 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((6 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((7 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((8 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((9 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((10 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((11 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((12 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((13 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((14 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1
        WAIT
        LDA     d0, d3, QBASE + ((15 - 2 * CHANNEL) & 15)
        DRV     d0
        BFM     DRIVE, 1

        WAIT
        HALT
