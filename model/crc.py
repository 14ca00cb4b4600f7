def crc8(data):
    """CRC-8 of the JC bytes: x^8 + x^3 + x^2 + 1, initial value 0, MSB first."""
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x0D) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def crc5(data):
    """CRC-5 of the CnD bytes: x^5 + x + 1, initial value 0, MSB first."""
    crc = 0
    for byte in data:
        for position in range(7, -1, -1):
            feedback = ((crc >> 4) ^ (byte >> position)) & 1
            crc = (crc << 1) & 0x1F
            if feedback:
                crc ^= 0x03
    return crc
