d64a8a3a0f606163be8c6c08453123559039bc11b40b721fc0fe8d3bcaa05bf6  build/eco/final.def
