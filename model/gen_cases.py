#!/usr/bin/env python3
"""Writes the data files that the testbench reads into tests/cases/."""

import argparse
import pathlib

import brg_model as model

IMAGE_ROWS = 8
IMAGE_PIXELS = 1920
CONFIG_BYTES = 128

# byte offsets of the bench's own fields in a configuration record
HOST_LINE_CLOCKS = 0x40
HOST_PIXELS = 0x42
MSA_OFFSET = 0x48


def image_rows():
    """Rows of pseudo-random RGB888 bytes, from a 32-bit linear congruential generator."""
    state = 0x2545F491
    rows = []
    for _ in range(IMAGE_ROWS):
        row = []
        for _ in range(3 * IMAGE_PIXELS):
            state = (state * 1664525 + 1013904223) & 0xFFFFFFFF
            row.append(state >> 24)
        rows.append(row)
    return rows


def line_bytes(rows, sequence, row, pixels):
    """Pixels of active row `row` of the host's frame `sequence`, as the bench makes them."""
    source = rows[(sequence * 3 + row) % IMAGE_ROWS]
    tag = (sequence * 16 + row) & 0xFF
    return [byte ^ tag for byte in source[:3 * pixels]]


def timing(lanes, h_total, h_start, h_active, h_sync, v_total, v_start, v_active, v_sync,
           mvid, nvid, line_clocks, watermark=256, margin=0.01, h_sync_polarity=0):
    config = model.LinkConfig(lanes=lanes, h_total=h_total, h_start=h_start, h_active=h_active,
                              h_sync=h_sync, v_total=v_total, v_start=v_start, v_active=v_active,
                              v_sync=v_sync, mvid=mvid, nvid=nvid, watermark=watermark,
                              h_sync_polarity=h_sync_polarity)
    config.tu_valid = model.tu_valid_for(lanes, mvid, nvid, margin)
    return config, line_clocks


def configurations():
    """Named link and host timings, in the order of the bench's index."""
    # a host line of P byte clocks lasts 1.8 P link clocks, so the raster's
    # line H_TOTAL x Nvid / (4 Mvid) is made equal to it
    return [
        ("workload", timing(4, 2080, 112, 1920, 32, 8, 3, 4, 1, 13 * 1024, 36 * 1024, 800)),
        ("wuxga2", timing(2, 2080, 112, 1920, 32, 1235, 32, 1200, 6, 154 * 64, 540 * 64, 1013)),
        ("one_lane", timing(1, 108, 16, 64, 8, 12, 3, 8, 1, 1, 4, 60, watermark=96, margin=0.12)),
        ("two_lane_fast", timing(2, 2880, 160, 1920, 32, 8, 3, 4, 1, 1 << 14, 1 << 15, 800)),
        # 637 pixels: lanes 1 to 3 end with a zero pixel, and each line ends in a part word
        ("short_frame", timing(4, 800, 64, 637, 16, 5, 2, 2, 1, 5 * 1024, 18 * 1024, 400)),
        # Mvid and Nvid near the top of their 24 bits, so the pacing remainder uses its top bit
        ("four_lane_alt", timing(4, 2200, 120, 1920, 40, 8, 3, 4, 1, 2200 << 11, 5760 << 11, 800)),
        ("slow_raster", timing(4, 2080, 112, 1920, 32, 8, 3, 4, 1, 13 * 256, 36 * 1024, 3200,
                               watermark=5760)),
        ("fast_read", timing(4, 2080, 112, 1920, 32, 8, 3, 4, 1, 13 * 1024, 36 * 1024, 800,
                             watermark=16, margin=1.5)),
        ("monitor_l1", timing(1, 100, 12, 64, 4, 6, 2, 3, 1, 1, 4, 180, margin=0.25)),
        ("monitor_l2", timing(2, 100, 12, 64, 4, 6, 2, 3, 1, 1, 4, 180)),
        ("monitor_l4", timing(4, 100, 12, 64, 4, 6, 2, 3, 1, 1, 4, 180)),
        # one line per frame, read at 5 pixels per clock once it is all written
        ("fill", timing(4, 2080, 112, 1920, 32, 5, 2, 1, 1, 5, 4, 800, watermark=5760, margin=0.02)),
        # the short frame with the other HSYNC polarity, which names it in the
        # MSA, and a larger valid count, which shows in every transfer unit
        ("short_polarity", timing(4, 800, 64, 637, 16, 5, 2, 2, 1, 5 * 1024, 18 * 1024, 400, margin=0.3,
                                  h_sync_polarity=1)),
        # two lanes at 2 pixels per clock, which read faster than the host writes
        ("two_lane_catch", timing(2, 540, 32, 320, 8, 5, 2, 2, 1, 1 << 14, 1 << 15, 150, watermark=128, margin=0.05)),
        # 106 pixels: the zero pixels of lanes 2 and 3 end 4 bytes past the last word
        ("line_end", timing(4, 480, 40, 106, 8, 7, 2, 4, 1, 8, 9, 75, watermark=320)),
        # one row per frame read from the first written word at 105% of the rate of a
        # host whose byte clock is slowed to 18.75 MHz (a line of 350 byte clocks lasts 2520 link clocks)
        ("chase", timing(4, 980, 18, 960, 8, 5, 2, 1, 1, 7, 72, 350, watermark=16, margin=0.05)),
        # 262 words a line, so a frame of 7 lines whose VSS is lost holds 1834
        # words, more than the buffer, while the hold discards it
        ("lost_vss", timing(2, 1944, 112, 1393, 32, 10, 1, 7, 1, 1, 2, 540, watermark=970)),
        # pixels on back porch line 1, whose 360 words and the 200 of the
        # watermark overfill the buffer unless the discarded line is released
        ("back_porch", timing(4, 2080, 112, 1920, 32, 4, 2, 2, 1, 13 * 1024, 36 * 1024, 800, watermark=3200)),
    ]


def config_record(config, line_clocks):
    record = config.registers() + [0] * (CONFIG_BYTES - 64)
    flat = [byte for row in model.msa_rows(config) for byte in row]
    assert MSA_OFFSET + len(flat) <= CONFIG_BYTES
    record[HOST_LINE_CLOCKS] = line_clocks & 0xFF
    record[HOST_LINE_CLOCKS + 1] = line_clocks >> 8
    record[HOST_PIXELS] = config.h_active & 0xFF
    record[HOST_PIXELS + 1] = config.h_active >> 8
    record[MSA_OFFSET:MSA_OFFSET + len(flat)] = flat
    return record


def write(path, generator, lines):
    with open(path, "w") as handle:
        handle.write("// generated by model/%s, do not edit\n" % generator)
        for line in lines:
            handle.write(line + "\n")


def selftest_stream(rows, config, frames):
    transmitter = model.LinkTransmitter(
        config, lambda frame, row: line_bytes(rows, frame, row, config.h_active), frames)
    lines = []
    for words, enables in transmitter.run():
        value = 0
        for lane in range(4):
            value |= words[lane] << (40 * lane)
        value |= sum(enable << lane for lane, enable in enumerate(enables)) << 160
        lines.append("%041x" % value)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    name = pathlib.Path(__file__).name

    write(out / "dec8b10b.hex", name, ["%03x" % entry for entry in model.decode_table()])
    write(out / "lfsr_recover.hex", name, ["%04x" % row for row in model.lfsr_recovery_rows()])

    rows = image_rows()
    words = []
    for row in rows:
        for index in range(0, len(row), 4):
            words.append("%08x" % sum(row[index + byte] << (8 * byte) for byte in range(4)))
    write(out / "image.hex", name, words)

    records = []
    for config_name, (config, line_clocks) in configurations():
        slack = model.line_slack(config)
        if slack < 8:
            raise SystemExit("%s: line data ends %d symbols before BS" % (config_name, slack))
        records += ["%02x" % byte for byte in config_record(config, line_clocks)]
    write(out / "configs.hex", name, records)

    named = dict(configurations())
    for lanes in (1, 2, 4):
        write(out / ("link_l%d.hex" % lanes), name, selftest_stream(rows, named["monitor_l%d" % lanes][0], 3))


if __name__ == "__main__":
    main()
