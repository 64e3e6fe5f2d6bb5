# ----------------------------------------------------------------------------
# vectors.py
# Case file line layout for the testbench
# ----------------------------------------------------------------------------

INPUT_FIELDS = (
    ("pad", 1),
    ("rst_n", 1),
    ("aresetn", 1),
    ("rx_h_main_valid", 1),
    ("rx_h_main_data", 24),
    ("rx_v_main_valid", 1),
    ("rx_v_main_data", 24),
    ("rx_h_diversity_valid", 1),
    ("rx_h_diversity_data", 24),
    ("rx_v_diversity_valid", 1),
    ("rx_v_diversity_data", 24),
    ("s_axi_awvalid", 1),
    ("s_axi_awaddr", 12),
    ("s_axi_wvalid", 1),
    ("s_axi_wdata", 32),
    ("s_axi_wstrb", 4),
    ("s_axi_bready", 1),
    ("s_axi_arvalid", 1),
    ("s_axi_araddr", 12),
    ("s_axi_rready", 1),
)

OUTPUT_FIELDS = (
    ("pad", 1),
    ("sym_h_valid", 1),
    ("sym_h_data", 28),
    ("sym_v_valid", 1),
    ("sym_v_data", 28),
    ("s_axi_awready", 1),
    ("s_axi_wready", 1),
    ("s_axi_bvalid", 1),
    ("s_axi_bresp", 2),
    ("s_axi_arready", 1),
    ("s_axi_rvalid", 1),
    ("s_axi_rdata", 32),
    ("s_axi_rresp", 2),
)

FLAG_BITS = 4
INPUT_BITS = sum(width for _, width in INPUT_FIELDS)
OUTPUT_BITS = sum(width for _, width in OUTPUT_FIELDS)
LINE_BITS = FLAG_BITS + INPUT_BITS + OUTPUT_BITS
LINE_DIGITS = LINE_BITS // 4

AXI_INPUTS = tuple(name for name, _ in INPUT_FIELDS if name.startswith("s_axi_"))

assert INPUT_BITS == 168 and OUTPUT_BITS == 100 and LINE_BITS == 272

# Partition cases
PARTITION_INPUT_FIELDS = (
    ("pad", 1),
    ("rst_n", 1),
    ("sample_valid", 1),
    ("sample_data", 24),
    ("error_valid", 1),
    ("error_data", 24),
    ("cfg_write", 1),
    ("cfg_read", 1),
    ("cfg_address", 6),
    ("cfg_write_data", 32),
)

PARTITION_OUTPUT_FIELDS = (
    ("pad", 2),
    ("filtered_valid", 1),
    ("filtered_data", 32),
    ("cfg_read_valid", 1),
    ("cfg_read_data", 32),
)

# Flags of a partition line: which outputs are compared
CHECK_VALIDS = 1
CHECK_FILTERED = 2
CHECK_READ = 4

PARTITION_INPUT_BITS = sum(width for _, width in PARTITION_INPUT_FIELDS)
PARTITION_OUTPUT_BITS = sum(width for _, width in PARTITION_OUTPUT_FIELDS)
PARTITION_LINE_BITS = FLAG_BITS + PARTITION_INPUT_BITS + PARTITION_OUTPUT_BITS
PARTITION_LINE_DIGITS = PARTITION_LINE_BITS // 4

assert PARTITION_INPUT_BITS == 92 and PARTITION_OUTPUT_BITS == 68 and PARTITION_LINE_BITS == 164


def pack_fields(fields, record):
    word = 0
    for name, width in fields:
        value = 0 if name == "pad" else getattr(record, name)
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word = (word << width) | value
    return word


def unpack_fields(fields, word):
    values = {}
    shift = sum(width for _, width in fields)
    for name, width in fields:
        shift -= width
        values[name] = (word >> shift) & ((1 << width) - 1)
    return values


def pack_line(check, inputs, outputs):
    word = int(bool(check))
    word = (word << INPUT_BITS) | pack_fields(INPUT_FIELDS, inputs)
    word = (word << OUTPUT_BITS) | pack_fields(OUTPUT_FIELDS, outputs)
    return f"{word:0{LINE_DIGITS}x}"


def pack_partition_line(flags, ports):
    word = flags
    word = (word << PARTITION_INPUT_BITS) | pack_fields(PARTITION_INPUT_FIELDS, ports)
    word = (word << PARTITION_OUTPUT_BITS) | pack_fields(PARTITION_OUTPUT_FIELDS, ports)
    return f"{word:0{PARTITION_LINE_DIGITS}x}"


def unpack_partition_line(text):
    if len(text) != PARTITION_LINE_DIGITS:
        raise ValueError(f"line of {len(text)} digits, {PARTITION_LINE_DIGITS} expected")
    word = int(text, 16)
    flags = word >> (PARTITION_INPUT_BITS + PARTITION_OUTPUT_BITS)
    inputs = unpack_fields(PARTITION_INPUT_FIELDS,
                           (word >> PARTITION_OUTPUT_BITS) & ((1 << PARTITION_INPUT_BITS) - 1))
    outputs = unpack_fields(PARTITION_OUTPUT_FIELDS, word & ((1 << PARTITION_OUTPUT_BITS) - 1))
    return flags, inputs, outputs


def unpack_line(text):
    if len(text) != LINE_DIGITS:
        raise ValueError(f"line of {len(text)} digits, {LINE_DIGITS} expected")
    word = int(text, 16)
    flags = word >> (INPUT_BITS + OUTPUT_BITS)
    inputs = unpack_fields(INPUT_FIELDS, (word >> OUTPUT_BITS) & ((1 << INPUT_BITS) - 1))
    outputs = unpack_fields(OUTPUT_FIELDS, word & ((1 << OUTPUT_BITS) - 1))
    return flags, inputs, outputs
