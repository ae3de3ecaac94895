#!/usr/bin/env python3
"""Check a built flash image against its layout file and the dual-boot rules."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import flash_image as fi  # noqa: E402

KEYS = ("part", "size", "sector", "block_protect", "protect_from", "protect_to", "update",
        "update_limit", "golden", "golden_limit", "jump", "jump_record",
        "update_length", "update_crc", "golden_length", "golden_crc")


def inside(start, end, low, high):
    return low <= start and end <= high


def overlaps(start, end, low, high):
    return start < high and low < end


def erased(image, start, end):
    """First programmed byte in [start, end), or None."""
    region = image[start:end]
    rest = region.lstrip(b"\xff")
    return start + len(region) - len(rest) if rest else None


def check(image, layout):
    """Every rule the image breaks, as sentences. An empty list passes."""
    missing = [k for k in KEYS if k not in layout]
    if missing:
        return ["layout lacks " + ", ".join(missing)]
    errors = []
    size = layout["size"]

    # part and protection
    if layout["part"] != fi.PART:
        errors.append(f"layout is for {layout['part']}, the assumed part is {fi.PART}")
    if size not in [m << 17 for m in fi.PART_MBIT]:
        errors.append(f"flash size 0x{size:x} is not a size of the {fi.PART} family")
    if len(image) != size:
        errors.append(f"image has {len(image)} bytes, the layout says {size}")
    if layout["sector"] != fi.SECTOR:
        errors.append(f"sector of {layout['sector']} bytes, the part erases {fi.SECTOR}")
    locked_from, locked_to = fi.protected_range(size, layout["block_protect"])
    if (layout["protect_from"], layout["protect_to"]) != (locked_from, locked_to):
        errors.append(f"layout states the locked range 0x{layout['protect_from']:06x} to "
                      f"0x{layout['protect_to']:06x}, BP {layout['block_protect']:03b} locks "
                      f"0x{locked_from:06x} to 0x{locked_to:06x}")

    # regions against the lock, from the BP bits
    golden, golden_limit = layout["golden"], layout["golden_limit"]
    update, update_limit = layout["update"], layout["update_limit"]
    jump = layout["jump"]
    jump_sector = jump & ~(fi.SECTOR - 1)
    if update != 0:
        errors.append(f"update image at 0x{update:06x}, the device loads address 0 first")
    if overlaps(update, update_limit, locked_from, locked_to):
        errors.append(f"update region 0x{update:06x} to 0x{update_limit:06x} reaches into the locked range")
    if not inside(golden, golden_limit, locked_from, locked_to):
        errors.append(f"golden region 0x{golden:06x} to 0x{golden_limit:06x} is not inside the locked "
                      f"range 0x{locked_from:06x} to 0x{locked_to:06x}")
    if not inside(jump_sector, jump_sector + fi.SECTOR, locked_from, locked_to):
        errors.append(f"jump sector 0x{jump_sector:06x} is not inside the locked range")
    if golden % fi.BLOCK:
        errors.append(f"golden address 0x{golden:06x} is not on a 64 KB block")
    if update_limit > golden or golden_limit > jump_sector:
        errors.append("regions overlap: update, golden and jump sector must follow in that order")
    if jump != size - fi.PAGE:
        errors.append(f"jump record at 0x{jump:06x}, the device reads it from the top page 0x{size - fi.PAGE:06x}")
    if errors or len(image) != size:
        return errors

    # images
    for name, start, limit in (("update", update, update_limit), ("golden", golden, golden_limit)):
        length, crc = layout[f"{name}_length"], layout[f"{name}_crc"]
        if start + length > limit:
            errors.append(f"{name} image of {length} bytes overruns its region at 0x{limit:06x}")
            continue
        errors += [f"{name} image: {p}" for p in fi.bitstream_problems(image, start, length)]
        if fi.crc32(image[start:start + length]) != crc:
            errors.append(f"{name} image CRC-32 is 0x{fi.crc32(image[start:start + length]):08x}, "
                          f"the layout says 0x{crc:08x}")
        stray = erased(image, start + length, limit)
        if stray is not None:
            errors.append(f"byte 0x{stray:06x} after the {name} image is not erased")

    # jump record and the rest of its sector
    record = image[jump:jump + fi.PAGE]
    if record != fi.jump_record(golden):
        target = int.from_bytes(record[37:40], "big")
        if record[16:20] != fi.PREAMBLE:
            errors.append(f"jump record at 0x{jump:06x} has no preamble")
        elif record[32] != fi.JUMP_OPCODE:
            errors.append(f"no JUMP command (0x{fi.JUMP_OPCODE:02x}) at 0x{jump + 32:06x}")
        elif target != golden:
            errors.append(f"jump record points at 0x{target:06x}, the golden image is at 0x{golden:06x}")
        else:
            errors.append(f"jump record at 0x{jump:06x} differs from the standard record")
    if layout["jump_record"] != fi.jump_record(golden).hex():
        errors.append("jump record in the layout file does not point at the golden image")
    stray = erased(image, jump_sector, jump)
    if stray is not None:
        errors.append(f"byte 0x{stray:06x} of the jump sector is not erased")
    return errors


def check_bitstream(bits, length, crc):
    """Every way a bitstream differs from a recorded length and CRC-32."""
    errors = list(fi.bitstream_problems(bits, 0, len(bits)))
    if len(bits) != length:
        errors.append(f"length is {len(bits):,} bytes, the record says {length:,}")
    if fi.crc32(bits) != crc:
        errors.append(f"CRC-32 is 0x{fi.crc32(bits):08x}, the record says 0x{crc:08x}")
    return errors


def main_bitstream(args):
    try:
        with open(args.bitstream, "rb") as f:
            bits = f.read()
    except OSError as error:
        print(f"check_flash_image: FAIL: {error}")
        return 1
    errors = check_bitstream(bits, args.length, args.crc)
    print(f"check_flash_image: {args.bitstream}: {len(bits):,} bytes, CRC-32 0x{fi.crc32(bits):08x}; "
          f"record {args.length:,} bytes, CRC-32 0x{args.crc:08x}")
    for error in errors:
        print(f"check_flash_image: FAIL: {error}")
    if errors:
        return 1
    print("check_flash_image: bitstream equals the record")
    return 0


def main(argv=None):
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("image", nargs="?")
    p.add_argument("--layout", help="layout file, default IMAGE with .layout")
    p.add_argument("--bitstream", help="check one bitstream against --length and --crc instead of an image")
    p.add_argument("--length", type=int, help="recorded length of the bitstream in bytes")
    p.add_argument("--crc", type=lambda text: int(text, 0), help="recorded CRC-32 of the bitstream")
    args = p.parse_args(argv)
    if args.bitstream:
        if args.image or args.length is None or args.crc is None:
            p.error("--bitstream takes --length and --crc and no image")
        return main_bitstream(args)
    if not args.image:
        p.error("an image is needed unless --bitstream is given")
    layout_path = args.layout or os.path.splitext(args.image)[0] + ".layout"
    try:
        with open(args.image, "rb") as f:
            image = f.read()
        layout = fi.read_layout(layout_path)
    except (OSError, ValueError) as error:
        print(f"check_flash_image: FAIL: {error}")
        return 1
    errors = check(image, layout)
    for error in errors:
        print(f"check_flash_image: FAIL: {error}")
    if errors:
        return 1
    print(f"check_flash_image: {args.image} passes: update {layout['update_length']} bytes at 0x000000, "
          f"golden {layout['golden_length']} bytes at 0x{layout['golden']:06x}, jump at 0x{layout['jump']:06x}, "
          f"locked 0x{layout['protect_from']:06x} to 0x{layout['protect_to'] - 1:06x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
