86e69acb90142aaef4384c9425f07c99a4ae39c65a290d79517c2207fe499aa0  build/fennel_lfe/final/final.def
13225519973dab6ae6a064414ef6792194b62bb1525ef5cd583ad0f6a0538dff  build/fennel_lfe/final/final.v
