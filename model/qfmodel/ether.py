import zlib

from qfmodel.datagram import HEADER_BYTES, PAYLOAD_MAX

ETHERTYPE_IPV4 = 0x0800
MIN_FRAME = 60
CARD_IP = bytes([10, 0, 0, 2])
TTL = 64
PROTO_UDP = 17
FLAG_DF = 0x4000


def station_mac(port):
    return bytes([0x02, 0, 0, 0, 0, port])


def mac_bytes(text):
    raw = bytes(int(part, 16) for part in text.replace("-", ":").split(":"))
    if len(raw) != 6:
        raise ValueError("bad MAC address %r" % text)
    return raw


def ip_bytes(text):
    raw = bytes(int(part) for part in text.split("."))
    if len(raw) != 4:
        raise ValueError("bad IPv4 address %r" % text)
    return raw


def ones_sum(data):
    data = bytes(data)
    if len(data) % 2:
        data += b"\0"
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ip_checksum(header):
    return ~ones_sum(header) & 0xFFFF


def udp_checksum(src_ip, dst_ip, segment):
    pseudo = bytes(src_ip) + bytes(dst_ip) + bytes([0, PROTO_UDP]) + len(segment).to_bytes(2, "big")
    checksum = ~ones_sum(pseudo + bytes(segment)) & 0xFFFF
    return checksum or 0xFFFF


def fcs(data):
    return (zlib.crc32(bytes(data)) & 0xFFFFFFFF).to_bytes(4, "little")


def build_frame(port, dst_mac, dst_ip, dst_port, src_port, payload, ip_id,
                src_mac=None, src_ip=CARD_IP):
    src_mac = station_mac(port) if src_mac is None else src_mac
    payload = bytes(payload)
    udp = (src_port.to_bytes(2, "big") + dst_port.to_bytes(2, "big")
           + (8 + len(payload)).to_bytes(2, "big") + b"\0\0" + payload)
    udp = udp[:6] + udp_checksum(src_ip, dst_ip, udp).to_bytes(2, "big") + udp[8:]
    header = (bytes([0x45, 0]) + (20 + len(udp)).to_bytes(2, "big")
              + (ip_id & 0xFFFF).to_bytes(2, "big") + FLAG_DF.to_bytes(2, "big")
              + bytes([TTL, PROTO_UDP, 0, 0]) + bytes(src_ip) + bytes(dst_ip))
    header = header[:10] + ip_checksum(header).to_bytes(2, "big") + header[12:]
    frame = bytes(dst_mac) + bytes(src_mac) + ETHERTYPE_IPV4.to_bytes(2, "big") + header + udp
    frame = frame.ljust(MIN_FRAME, b"\0")
    return frame + fcs(frame)


def parse_frame(frame, port=None, src_ip=CARD_IP, check_source=True):
    frame = bytes(frame)
    problems = []
    info = {"problems": problems}
    if len(frame) < MIN_FRAME + 4:
        problems.append("frame of %d bytes is shorter than 64" % len(frame))
        if len(frame) < 14 + 20 + 8 + 4:
            return info
    if fcs(frame[:-4]) != frame[-4:]:
        problems.append("bad FCS")
    info["dst_mac"] = frame[0:6]
    info["src_mac"] = frame[6:12]
    if check_source and port is not None and frame[6:12] != station_mac(port):
        problems.append("source MAC %s, expected %s" % (frame[6:12].hex(), station_mac(port).hex()))
    if int.from_bytes(frame[12:14], "big") != ETHERTYPE_IPV4:
        problems.append("EtherType %s is not IPv4" % frame[12:14].hex())
        return info

    # ipv4 header
    ip = frame[14:34]
    total = int.from_bytes(ip[2:4], "big")
    info["ip_id"] = int.from_bytes(ip[4:6], "big")
    info["dst_ip"] = ip[16:20]
    if ip[0] != 0x45 or ip[1] != 0:
        problems.append("IPv4 version/IHL/TOS %s" % ip[0:2].hex())
    if int.from_bytes(ip[6:8], "big") != FLAG_DF:
        problems.append("IPv4 flags/fragment %s, expected DF only" % ip[6:8].hex())
    if ip[8] != TTL or ip[9] != PROTO_UDP:
        problems.append("TTL %d protocol %d" % (ip[8], ip[9]))
    if ones_sum(ip) != 0xFFFF:
        problems.append("IPv4 header checksum")
    if check_source and ip[12:16] != bytes(src_ip):
        problems.append("source IP %s" % ".".join(str(b) for b in ip[12:16]))
    if total < 28 or 14 + total > len(frame) - 4:
        problems.append("IPv4 total length %d does not fit the frame" % total)
        return info

    # udp header and padding
    udp = frame[34:14 + total]
    info["src_port"] = int.from_bytes(udp[0:2], "big")
    info["dst_port"] = int.from_bytes(udp[2:4], "big")
    if int.from_bytes(udp[4:6], "big") != len(udp):
        problems.append("UDP length %d, IPv4 says %d" % (int.from_bytes(udp[4:6], "big"), len(udp)))
    if udp[6:8] == b"\0\0":
        problems.append("UDP checksum not computed")
    elif udp_checksum(ip[12:16], ip[16:20], udp[:6] + b"\0\0" + udp[8:]) != int.from_bytes(udp[6:8], "big"):
        problems.append("UDP checksum")
    tail = frame[14 + total:-4]
    if 14 + total >= MIN_FRAME and tail:
        problems.append("%d bytes after the IPv4 packet" % len(tail))
    elif any(tail):
        problems.append("nonzero padding")
    payload = udp[8:]
    if len(payload) < HEADER_BYTES or len(payload) > PAYLOAD_MAX:
        problems.append("UDP payload of %d bytes" % len(payload))
    info["payload"] = payload
    return info
