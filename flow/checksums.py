import hashlib
import os
import struct
import sys
from pathlib import Path

# GDS record types that carry the time of writing
GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05


def gds_content(data):
    # The streamer stamps the library and every structure with the current time. The twelve
    # date words of those records are zeroed, so that only the layout itself is hashed.
    content = bytearray(data)
    offset = 0
    while offset + 4 <= len(content):
        length, record = struct.unpack_from(">HB", content, offset)
        if length < 4:
            break
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            content[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(content)


def checksum(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        data = gds_content(data)
    return hashlib.sha256(data).hexdigest()


def cpu_model():
    # The record names the host, so that a rebuild on another machine is recognised as one.
    for line in Path("/proc/cpuinfo").read_text().splitlines():
        if line.startswith("model name"):
            return line.split(":", 1)[1].strip()
    raise SystemExit("checksums.py: no model name in /proc/cpuinfo")


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: checksums.py RECORD OUTPUT...")
    record = Path(sys.argv[1])
    lines = [f"# host: {cpu_model()}, {os.cpu_count()} logical CPUs\n"]
    for name in sys.argv[2:]:
        path = Path(name)
        value = checksum(path) if path.is_file() else "missing"
        lines.append(f"{value:<64}  {name}\n")
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("".join(lines))
    sys.stdout.write("".join(lines))


if __name__ == "__main__":
    main()
