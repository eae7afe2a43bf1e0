# Bad case for slot protection, applied to rtl/wfec_ingress.v: the packet
# before refuses the write whenever it passed its CRC for the same slot,
# even when it was behind the window and never written
s/wire same_as_previous = judge_good && /wire same_as_previous = judge_packet \&\& crc_ok \&\& /
