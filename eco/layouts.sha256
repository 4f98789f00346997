9565654463c940dfcdcc826f0fe75b6a299386c76a019a5556e700be906f2256  build/pcec/final/pcec.def
0529784c639e1a7b2e0f00335792fe0ca62f165f9d7aa998fcbf6fd0c22df6cd  build/eco/final/pcec.def
df3dbf26b025f89ad609a4e4c7232b52f4dccd770c2225b927388e9943366ec1  build/keepout/final/pcec.def
77b88bb61383cc3940d43043d20a09ca0c08c18df5ee3cee348c3c2a72e59bf1  build/hold/final/pcec.def
2be48720847c6604d602ed5f1eb17bbc6aee10839769bbef44fa572f9db9ac29  build/hold15/final/pcec.def
