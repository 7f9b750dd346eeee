45a4d7db0d10c8ec44a06e4d5c314ffe86b433c8b8e84baa4d77b18d31af80c0  final.def of release 2.0 (commit 9db7abd), rebuilt by make eco-reference
