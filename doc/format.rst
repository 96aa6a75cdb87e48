Line and table format
=====================

A line is 64 bytes coded with tANS over four interleaved states and one table
set. The compressed line is a bit stream that the decoder reads backward from
its end marker. This chapter defines the stream, the decode, the table entry
and its SEC-DED code, exactly enough to build an encoder and a reference
decoder.

Bit stream
----------

The compressed line has ``len`` bytes, 1 to 64. Bit ``p`` of the stream is bit
``p % 8`` of byte ``p / 8``. The encoder writes bit fields at increasing
positions, each field with its least significant bit first. After the last
field it writes a single 1 bit, the end marker, and pads with 0 bits up to the
byte boundary. ``len`` is the number of bytes then used.

The decoder starts at the end marker. With ``b`` the last byte
(``byte[len-1]``) and ``m`` the index of its highest set bit, the read position
is ``pos = 8 * (len - 1) + m``. Reading ``k`` bits returns the value of bits
``pos - k`` to ``pos - 1``, with bit ``pos - k`` as its least significant bit,
and then sets ``pos = pos - k``. Reading 0 bits returns 0.

Decode
------

The table set of the line has 512 entries, each with a symbol (8 bits), a bit
count ``nbits`` (4 bits) and a baseline (9 bits). States are 9-bit entry
numbers. The decoder reads four initial states and then decodes 64 symbols:

.. code-block:: text

   S0 = read(9); S1 = read(9); S2 = read(9); S3 = read(9)
   for i in 0 .. 63:
       k = i mod 4
       e = table[S[k]]
       byte[i] = e.symbol
       S[k] = (e.baseline + read(e.nbits)) mod 512

Every symbol, the last of each state included, reads its bits, so the stream
holds ``36 + sum(nbits)`` bits before the end marker. The encoder runs the
same steps in reverse: from start states of its choice, symbols 63 down to 0,
each with the state ``i mod 4``, emit their bits, and the four final states are
written last, S3 first.

The hardware advances the states in pairs, S0 and S1 in one cycle and S2 and S3
in the next. Within a pair S0 (or S2) reads its bits first. That order is the
order of the loop above, so the stream is the same.

Stream errors
-------------

Each of these makes the line malformed. The line is still decoded to the end,
released with ``err`` and sets ``STATUS.STREAM_ERR``. Its output data is not
defined, and neither are the table entries it reads after the fault, so the
``ECC_CORR`` and ``ECC_UNCORR`` events of a malformed line are not defined
either. A ``len`` of 1 to 4 is always malformed, since the initial states and
the end marker need 37 bits.

==============================  =================================================
Fault                           Rule
==============================  =================================================
missing end marker              the last byte is 0
bits run out                    a read asks for more bits than ``pos``
bits left over                  ``pos`` is not 0 after the 64th symbol
bit count above 9               an entry read has ``nbits`` of 10 to 15
length                          ``len`` is 0 or above 64, or disagrees with the
                                number of beats (see the chapter Interface)
==============================  =================================================

Table entry and SEC-DED code
----------------------------

The 21 data bits of an entry are ``d[7:0]`` symbol, ``d[11:8]`` nbits and
``d[20:12]`` baseline. They are stored as a 27-bit codeword ``c[26:0]``, an
extended Hamming code. Codeword bit ``c[p]`` for ``p`` of 1 to 26 is Hamming
position ``p``. The check bits stand at the positions 1, 2, 4, 8 and 16, and
the data bits fill the other positions in increasing order:

==================  ==============================================================
Codeword bits       Content
==================  ==============================================================
``c[0]``            overall parity: XOR of ``c[26:1]``
``c[1]``            XOR of the data at positions with bit 0 set
``c[2]``            XOR of the data at positions with bit 1 set
``c[4]``            XOR of the data at positions with bit 2 set
``c[8]``            XOR of the data at positions with bit 3 set
``c[16]``           XOR of the data at positions with bit 4 set
``c[3]``            ``d[0]``
``c[7:5]``          ``d[3:1]``
``c[15:9]``         ``d[10:4]``
``c[26:17]``        ``d[20:11]``
==================  ==============================================================

The codeword is stored in bits 26 to 0 of a macro word, and bits 31 to 27 are
written as 0 and ignored on read. On each read the syndrome ``s`` is the XOR of
every position ``p`` (1 to 26) with ``c[p]`` set, and ``P`` is the XOR of all 27
bits.

==================  ==========  ===================================================
Syndrome            ``P``       Outcome
==================  ==========  ===================================================
0                   0           no error
any, at most 26     1           one bit in error at position ``s`` (0 is ``c[0]``),
                                corrected; ``STATUS.ECC_CORR``
above 26            1           uncorrectable
not 0               0           uncorrectable (two bits)
==================  ==========  ===================================================

An uncorrectable entry is used with its data bits as read. The line is
released with ``err`` and sets ``STATUS.ECC_UNCORR``. A corrected entry is not
written back, so each later read of it corrects and reports again.

Table build
-----------

Firmware builds a set from normalized symbol counts ``n[s]`` that add up to 512,
each 0 or at least 1. This is the usual table construction, and the reference
model follows it: the symbols are spread over the states with the step
``(512 >> 1) + (512 >> 3) + 3 = 323``, each state holding one symbol, in symbol
order and each symbol ``n[s]`` times. For state ``u`` holding symbol ``s``, let
``x`` run from ``n[s]`` upward over the states of ``s`` in increasing order.
Then ``nbits = 9 - floor(log2(x))`` and ``baseline = (x << nbits) - 512``.
A symbol with ``n[s]`` of 512 gives ``nbits`` of 0 in every entry.
