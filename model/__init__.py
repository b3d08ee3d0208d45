# TQR slice reference model package
