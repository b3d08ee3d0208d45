# TQR reference model tests
