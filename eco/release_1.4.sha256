878c1f11a771e7fb57e67e6c18b211a8aafb160674c7eb6f1cc20bfd385830d9  build/fennel_lfe/final/final.def
2743de7484dcc4ba9b8f9be4f0d9c8d8e9b57246c97fcfe7ca2999588fa91212  build/fennel_lfe/final/final.v
